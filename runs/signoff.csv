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
sf_bank_b0,bench_latency_cycles,9
sf_bank_b0,bench_region_interval_centicycles,703
sf_bank_b0,bench_throughput_permille,1000
sf_bank_b0,cell_area_um2,3531.48
sf_bank_b0,core_area_um2,17642.6
sf_bank_b0,die_area_um2,18251
sf_bank_b0,excepted_endpoints,0
sf_bank_b0,exceptions,2
sf_bank_b0,hold_slack_ns,0.001677
sf_bank_b0,period_ns,1.111
sf_bank_b0,power_mw,55.4959
sf_bank_b0,setup_slack_ns,0.029322
sf_bank_b0,synth_cells,16637
sf_bank_b0,timed_endpoints,19704
sf_bank_b0,wire_length_um,284352
sf_slice,bench_latency_cycles,9
sf_slice,bench_region_interval_centicycles,703
sf_slice,bench_throughput_permille,1000
sf_slice,cell_area_um2,4427.55
sf_slice,core_area_um2,125831
sf_slice,die_area_um2,127462
sf_slice,excepted_endpoints,1040
sf_slice,exceptions,10
sf_slice,hold_slack_ns,0.008705
sf_slice,max_delays_ns,6.222
sf_slice,period_ns,1.111
sf_slice,power_mw,241.933
sf_slice,setup_slack_ns,0.127583
sf_slice,synth_cells,18809
sf_slice,timed_endpoints,26234
sf_slice,wire_length_um,526965
sf_slice_b0,bench_latency_cycles,9
sf_slice_b0,bench_region_interval_centicycles,703
sf_slice_b0,bench_throughput_permille,1000
sf_slice_b0,cell_area_um2,4427.55
sf_slice_b0,core_area_um2,125831
sf_slice_b0,die_area_um2,127462
sf_slice_b0,excepted_endpoints,1040
sf_slice_b0,exceptions,10
sf_slice_b0,hold_slack_ns,0.008705
sf_slice_b0,max_delays_ns,6.222
sf_slice_b0,period_ns,1.111
sf_slice_b0,power_mw,241.97
sf_slice_b0,setup_slack_ns,0.037305
sf_slice_b0,synth_cells,19497
sf_slice_b0,timed_endpoints,26234
sf_slice_b0,wire_length_um,527368
