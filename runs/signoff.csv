name,figure,value
eec_tile-func,bench_latency_cycles,16
eec_tile-func,bench_shift_end_ns,7109.7
eec_tile-func,bench_shift_start_ns,261.864
eec_tile-func,bench_throughput_gbd,126.013
eec_tile-func,bench_workload_end_ns,1189.92
eec_tile-func,bench_workload_start_ns,124.32
eec_tile-func,cell_area_um2,6021.16
eec_tile-func,core_area_um2,12269.4
eec_tile-func,die_area_um2,12518.4
eec_tile-func,excepted_endpoints,0
eec_tile-func,exceptions,3
eec_tile-func,hold_slack_ns,0.005602
eec_tile-func,period_ns,0.8888
eec_tile-func,power_mw,23.3618
eec_tile-func,setup_slack_ns,0.00963
eec_tile-func,synth_cells,45116
eec_tile-func,timed_endpoints,25200
eec_tile-func,wire_length_um,232765
eec_tile-shift,bench_latency_cycles,16
eec_tile-shift,bench_shift_end_ns,7109.7
eec_tile-shift,bench_shift_start_ns,261.864
eec_tile-shift,bench_throughput_gbd,126.013
eec_tile-shift,bench_workload_end_ns,1189.92
eec_tile-shift,bench_workload_start_ns,124.32
eec_tile-shift,cell_area_um2,6021.16
eec_tile-shift,core_area_um2,12269.4
eec_tile-shift,die_area_um2,12518.4
eec_tile-shift,excepted_endpoints,0
eec_tile-shift,exceptions,3
eec_tile-shift,hold_slack_ns,0.005602
eec_tile-shift,period_ns,0.8888
eec_tile-shift,power_mw,4.62205
eec_tile-shift,setup_slack_ns,0.00963
eec_tile-shift,synth_cells,45116
eec_tile-shift,timed_endpoints,25200
eec_tile-shift,wire_length_um,232765
eec_top-func,bench_latency_cycles,16
eec_top-func,bench_shift_end_ns,7109.7
eec_top-func,bench_shift_start_ns,261.864
eec_top-func,bench_throughput_gbd,126.013
eec_top-func,bench_workload_end_ns,1189.92
eec_top-func,bench_workload_start_ns,124.32
eec_top-func,cell_area_um2,3620.32
eec_top-func,core_area_um2,125565
eec_top-func,die_area_um2,125601
eec_top-func,excepted_endpoints,4257
eec_top-func,exceptions,25
eec_top-func,hold_slack_ns,-0.001078
eec_top-func,max_delays_ns,2.8888
eec_top-func,period_ns,0.8888
eec_top-func,power_mw,202.561
eec_top-func,setup_slack_ns,-0.083227
eec_top-func,synth_cells,15830
eec_top-func,timed_endpoints,26897
eec_top-func,wire_length_um,505934
eec_top-shift,bench_latency_cycles,16
eec_top-shift,bench_shift_end_ns,4792.68
eec_top-shift,bench_shift_start_ns,231.672
eec_top-shift,bench_throughput_gbd,126.013
eec_top-shift,bench_workload_end_ns,1159.73
eec_top-shift,bench_workload_start_ns,94.128
eec_top-shift,cell_area_um2,3276.51
eec_top-shift,core_area_um2,125565
eec_top-shift,die_area_um2,125601
eec_top-shift,excepted_endpoints,4592
eec_top-shift,exceptions,26
eec_top-shift,hold_slack_ns,-0.171879
eec_top-shift,max_delays_ns,4.6664
eec_top-shift,period_ns,0.8888
eec_top-shift,power_mw,41.8711
eec_top-shift,setup_slack_ns,-0.196896
eec_top-shift,synth_cells,13327
eec_top-shift,timed_endpoints,28895
eec_top-shift,wire_length_um,647457
