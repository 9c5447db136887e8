name,figure,value
eec_tile-func,bench_latency_cycles,16
eec_tile-func,bench_shift_end_ns,7109.7
eec_tile-func,bench_shift_start_ns,261.864
eec_tile-func,bench_throughput_gbd,126.013
eec_tile-func,bench_workload_end_ns,1189.92
eec_tile-func,bench_workload_start_ns,124.32
eec_tile-func,cell_area_um2,6143.31
eec_tile-func,core_area_um2,12269.4
eec_tile-func,die_area_um2,12518.4
eec_tile-func,excepted_endpoints,0
eec_tile-func,exceptions,3
eec_tile-func,hold_slack_ns,0.005524
eec_tile-func,period_ns,0.8888
eec_tile-func,power_mw,23.7289
eec_tile-func,setup_slack_ns,0.006814
eec_tile-func,synth_cells,46228
eec_tile-func,timed_endpoints,25353
eec_tile-func,wire_length_um,243813
eec_tile-shift,bench_latency_cycles,16
eec_tile-shift,bench_shift_end_ns,7109.7
eec_tile-shift,bench_shift_start_ns,261.864
eec_tile-shift,bench_throughput_gbd,126.013
eec_tile-shift,bench_workload_end_ns,1189.92
eec_tile-shift,bench_workload_start_ns,124.32
eec_tile-shift,cell_area_um2,6143.31
eec_tile-shift,core_area_um2,12269.4
eec_tile-shift,die_area_um2,12518.4
eec_tile-shift,excepted_endpoints,0
eec_tile-shift,exceptions,3
eec_tile-shift,hold_slack_ns,0.005524
eec_tile-shift,period_ns,0.8888
eec_tile-shift,power_mw,4.72555
eec_tile-shift,setup_slack_ns,0.006814
eec_tile-shift,synth_cells,46228
eec_tile-shift,timed_endpoints,25353
eec_tile-shift,wire_length_um,243813
eec_top-func,bench_latency_cycles,16
eec_top-func,bench_shift_end_ns,7109.7
eec_top-func,bench_shift_start_ns,261.864
eec_top-func,bench_throughput_gbd,126.013
eec_top-func,bench_workload_end_ns,1189.92
eec_top-func,bench_workload_start_ns,124.32
eec_top-func,cell_area_um2,3828.96
eec_top-func,core_area_um2,125565
eec_top-func,die_area_um2,125601
eec_top-func,excepted_endpoints,4249
eec_top-func,exceptions,25
eec_top-func,hold_slack_ns,0.00844
eec_top-func,max_delays_ns,2.8888
eec_top-func,period_ns,0.8888
eec_top-func,power_mw,206.877
eec_top-func,setup_slack_ns,-0.010254
eec_top-func,synth_cells,15100
eec_top-func,timed_endpoints,26877
eec_top-func,wire_length_um,518154
eec_top-shift,bench_latency_cycles,16
eec_top-shift,bench_shift_end_ns,7109.7
eec_top-shift,bench_shift_start_ns,261.864
eec_top-shift,bench_throughput_gbd,126.013
eec_top-shift,bench_workload_end_ns,1189.92
eec_top-shift,bench_workload_start_ns,124.32
eec_top-shift,cell_area_um2,3572.36
eec_top-shift,core_area_um2,125565
eec_top-shift,die_area_um2,125601
eec_top-shift,excepted_endpoints,4249
eec_top-shift,exceptions,25
eec_top-shift,hold_slack_ns,-0.000542
eec_top-shift,max_delays_ns,2.8888
eec_top-shift,period_ns,0.8888
eec_top-shift,power_mw,42.4084
eec_top-shift,setup_slack_ns,0.007728
eec_top-shift,synth_cells,15100
eec_top-shift,timed_endpoints,26877
eec_top-shift,wire_length_um,501474
