name,figure,value
sf_bank,bench_latency_cycles,9
sf_bank,bench_region_interval_centicycles,703
sf_bank,bench_throughput_permille,1000
sf_bank,cell_area_um2,3531.48
sf_bank,core_area_um2,17642.6
sf_bank,die_area_um2,18251
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.002078
sf_bank,period_ns,1.111
sf_bank,power_mw,55.4899
sf_bank,setup_slack_ns,0.098371
sf_bank,synth_cells,16502
sf_bank,timed_endpoints,19700
sf_bank,wire_length_um,282622
sf_slice,bench_latency_cycles,9
sf_slice,bench_region_interval_centicycles,703
sf_slice,bench_throughput_permille,1000
sf_slice,cell_area_um2,4438.33
sf_slice,core_area_um2,125831
sf_slice,die_area_um2,127462
sf_slice,excepted_endpoints,1040
sf_slice,exceptions,10
sf_slice,hold_slack_ns,0.011828
sf_slice,max_delays_ns,6.222
sf_slice,period_ns,1.111
sf_slice,power_mw,242.107
sf_slice,setup_slack_ns,0.094236
sf_slice,synth_cells,18784
sf_slice,timed_endpoints,26234
sf_slice,wire_length_um,529506
