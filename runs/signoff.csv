name,figure,value
sf_bank,bench_latency_cycles,9
sf_bank,bench_region_interval_centicycles,703
sf_bank,bench_throughput_permille,1000
sf_bank,cell_area_um2,3827.63
sf_bank,core_area_um2,17642.6
sf_bank,die_area_um2,18251
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.01288
sf_bank,period_ns,1.111
sf_bank,power_mw,55.5761
sf_bank,setup_slack_ns,0.139101
sf_bank,synth_cells,16522
sf_bank,timed_endpoints,19700
sf_bank,wire_length_um,292252
sf_bank_1ghz,bench_latency_cycles,9
sf_bank_1ghz,bench_region_interval_centicycles,703
sf_bank_1ghz,bench_throughput_permille,1000
sf_bank_1ghz,cell_area_um2,3827.63
sf_bank_1ghz,core_area_um2,17642.6
sf_bank_1ghz,die_area_um2,18251
sf_bank_1ghz,excepted_endpoints,0
sf_bank_1ghz,exceptions,2
sf_bank_1ghz,hold_slack_ns,0.01288
sf_bank_1ghz,period_ns,1
sf_bank_1ghz,power_mw,58.0666
sf_bank_1ghz,setup_slack_ns,0.074642
sf_bank_1ghz,synth_cells,16522
sf_bank_1ghz,timed_endpoints,19700
sf_bank_1ghz,wire_length_um,292252
sf_bank_b0,bench_latency_cycles,9
sf_bank_b0,bench_region_interval_centicycles,703
sf_bank_b0,bench_throughput_permille,1000
sf_bank_b0,cell_area_um2,3827.63
sf_bank_b0,core_area_um2,17642.6
sf_bank_b0,die_area_um2,18251
sf_bank_b0,excepted_endpoints,0
sf_bank_b0,exceptions,2
sf_bank_b0,hold_slack_ns,0.012898
sf_bank_b0,period_ns,1.111
sf_bank_b0,power_mw,55.5759
sf_bank_b0,setup_slack_ns,0.140653
sf_bank_b0,synth_cells,16520
sf_bank_b0,timed_endpoints,19704
sf_bank_b0,wire_length_um,292447
sf_bank_b0_1ghz,bench_latency_cycles,9
sf_bank_b0_1ghz,bench_region_interval_centicycles,703
sf_bank_b0_1ghz,bench_throughput_permille,1000
sf_bank_b0_1ghz,cell_area_um2,3827.63
sf_bank_b0_1ghz,core_area_um2,17642.6
sf_bank_b0_1ghz,die_area_um2,18251
sf_bank_b0_1ghz,excepted_endpoints,0
sf_bank_b0_1ghz,exceptions,2
sf_bank_b0_1ghz,hold_slack_ns,0.012898
sf_bank_b0_1ghz,period_ns,1
sf_bank_b0_1ghz,power_mw,58.0687
sf_bank_b0_1ghz,setup_slack_ns,0.074583
sf_bank_b0_1ghz,synth_cells,16520
sf_bank_b0_1ghz,timed_endpoints,19704
sf_bank_b0_1ghz,wire_length_um,292447
sf_slice,bench_latency_cycles,9
sf_slice,bench_region_interval_centicycles,703
sf_slice,bench_throughput_permille,1000
sf_slice,cell_area_um2,4524.8
sf_slice,core_area_um2,125831
sf_slice,die_area_um2,127462
sf_slice,excepted_endpoints,1040
sf_slice,exceptions,10
sf_slice,hold_slack_ns,0.008911
sf_slice,max_delays_ns,30.222
sf_slice,period_ns,1.111
sf_slice,power_mw,242.339
sf_slice,setup_slack_ns,0.195445
sf_slice,synth_cells,19010
sf_slice,timed_endpoints,26238
sf_slice,wire_length_um,523244
sf_slice_1ghz,bench_latency_cycles,9
sf_slice_1ghz,bench_region_interval_centicycles,703
sf_slice_1ghz,bench_throughput_permille,1000
sf_slice_1ghz,cell_area_um2,4524.8
sf_slice_1ghz,core_area_um2,125831
sf_slice_1ghz,die_area_um2,127462
sf_slice_1ghz,excepted_endpoints,1040
sf_slice_1ghz,exceptions,10
sf_slice_1ghz,hold_slack_ns,0.008911
sf_slice_1ghz,max_delays_ns,30
sf_slice_1ghz,period_ns,1
sf_slice_1ghz,power_mw,254.001
sf_slice_1ghz,setup_slack_ns,0.084445
sf_slice_1ghz,synth_cells,19010
sf_slice_1ghz,timed_endpoints,26238
sf_slice_1ghz,wire_length_um,523244
sf_slice_b0,bench_latency_cycles,9
sf_slice_b0,bench_region_interval_centicycles,703
sf_slice_b0,bench_throughput_permille,1000
sf_slice_b0,cell_area_um2,4524.8
sf_slice_b0,core_area_um2,125831
sf_slice_b0,die_area_um2,127462
sf_slice_b0,excepted_endpoints,1040
sf_slice_b0,exceptions,10
sf_slice_b0,hold_slack_ns,0.008911
sf_slice_b0,max_delays_ns,30.222
sf_slice_b0,period_ns,1.111
sf_slice_b0,power_mw,242.348
sf_slice_b0,setup_slack_ns,0.171047
sf_slice_b0,synth_cells,18913
sf_slice_b0,timed_endpoints,26238
sf_slice_b0,wire_length_um,523479
sf_slice_b0_1ghz,bench_latency_cycles,9
sf_slice_b0_1ghz,bench_region_interval_centicycles,703
sf_slice_b0_1ghz,bench_throughput_permille,1000
sf_slice_b0_1ghz,cell_area_um2,4524.8
sf_slice_b0_1ghz,core_area_um2,125831
sf_slice_b0_1ghz,die_area_um2,127462
sf_slice_b0_1ghz,excepted_endpoints,1040
sf_slice_b0_1ghz,exceptions,10
sf_slice_b0_1ghz,hold_slack_ns,0.008911
sf_slice_b0_1ghz,max_delays_ns,30
sf_slice_b0_1ghz,period_ns,1
sf_slice_b0_1ghz,power_mw,254.015
sf_slice_b0_1ghz,setup_slack_ns,0.060048
sf_slice_b0_1ghz,synth_cells,18913
sf_slice_b0_1ghz,timed_endpoints,26238
sf_slice_b0_1ghz,wire_length_um,523479
