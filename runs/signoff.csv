name,figure,value
eec_tile-func,bench_latency_cycles,16
eec_tile-func,bench_shift_end_ns,4792.68
eec_tile-func,bench_shift_start_ns,231.672
eec_tile-func,bench_throughput_gbd,126.013
eec_tile-func,bench_workload_end_ns,1159.73
eec_tile-func,bench_workload_start_ns,94.128
eec_tile-func,cell_area_um2,6021.38
eec_tile-func,core_area_um2,12269.4
eec_tile-func,die_area_um2,12518.4
eec_tile-func,excepted_endpoints,0
eec_tile-func,exceptions,3
eec_tile-func,hold_slack_ns,0.00547
eec_tile-func,period_ns,0.8888
eec_tile-func,power_mw,23.3614
eec_tile-func,setup_slack_ns,0.009489
eec_tile-func,synth_cells,45116
eec_tile-func,timed_endpoints,25200
eec_tile-func,wire_length_um,232799
eec_tile-shift,bench_latency_cycles,16
eec_tile-shift,bench_shift_end_ns,4792.68
eec_tile-shift,bench_shift_start_ns,231.672
eec_tile-shift,bench_throughput_gbd,126.013
eec_tile-shift,bench_workload_end_ns,1159.73
eec_tile-shift,bench_workload_start_ns,94.128
eec_tile-shift,cell_area_um2,6021.38
eec_tile-shift,core_area_um2,12269.4
eec_tile-shift,die_area_um2,12518.4
eec_tile-shift,excepted_endpoints,0
eec_tile-shift,exceptions,3
eec_tile-shift,hold_slack_ns,0.00547
eec_tile-shift,period_ns,0.8888
eec_tile-shift,power_mw,4.65699
eec_tile-shift,setup_slack_ns,0.009489
eec_tile-shift,synth_cells,45116
eec_tile-shift,timed_endpoints,25200
eec_tile-shift,wire_length_um,232799
