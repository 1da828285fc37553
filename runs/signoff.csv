name,figure,value
vlsu,bench_load_latency_cycles,17
vlsu,bench_stream_end_ns,2455.57
vlsu,bench_stream_gbps,67.869
vlsu,bench_stream_start_ns,524.308
vlsu,cell_area_um2,2766.82
vlsu,core_area_um2,73419.1
vlsu,die_area_um2,73846.9
vlsu,excepted_endpoints,4
vlsu,exceptions,3
vlsu,hold_slack_ns,0.008284
vlsu,max_delays_ns,0.47
vlsu,period_ns,0.943
vlsu,power_mw,135.289
vlsu,setup_slack_ns,0.012794
vlsu,synth_cells,9104
vlsu,timed_endpoints,26833
vlsu,wire_length_um,470740
vlsu_center,bench_load_latency_cycles,17
vlsu_center,bench_stream_end_ns,2455.57
vlsu_center,bench_stream_gbps,67.869
vlsu_center,bench_stream_start_ns,524.308
vlsu_center,cell_area_um2,3473.45
vlsu_center,core_area_um2,6344.12
vlsu_center,die_area_um2,6692.88
vlsu_center,excepted_endpoints,0
vlsu_center,exceptions,1
vlsu_center,hold_slack_ns,0.004715
vlsu_center,period_ns,0.943
vlsu_center,power_mw,20.2782
vlsu_center,setup_slack_ns,0.010157
vlsu_center,synth_cells,24795
vlsu_center,timed_endpoints,16399
vlsu_center,wire_length_um,271118
vlsu_eco,bench_load_latency_cycles,17
vlsu_eco,bench_stream_end_ns,2455.57
vlsu_eco,bench_stream_gbps,67.869
vlsu_eco,bench_stream_start_ns,524.308
vlsu_eco,cell_area_um2,2766.82
vlsu_eco,core_area_um2,73419.1
vlsu_eco,die_area_um2,73846.9
vlsu_eco,excepted_endpoints,4
vlsu_eco,exceptions,3
vlsu_eco,hold_slack_ns,0.008284
vlsu_eco,max_delays_ns,0.47
vlsu_eco,period_ns,0.943
vlsu_eco,power_mw,135.769
vlsu_eco,setup_slack_ns,0.012627
vlsu_eco,synth_cells,9104
vlsu_eco,timed_endpoints,26833
vlsu_eco,wire_length_um,470740
vlsu_slice,bench_load_latency_cycles,17
vlsu_slice,bench_stream_end_ns,2455.57
vlsu_slice,bench_stream_gbps,67.869
vlsu_slice,bench_stream_start_ns,524.308
vlsu_slice,cell_area_um2,3220.65
vlsu_slice,core_area_um2,10749.5
vlsu_slice,die_area_um2,11202.1
vlsu_slice,excepted_endpoints,0
vlsu_slice,exceptions,1
vlsu_slice,hold_slack_ns,0.006531
vlsu_slice,period_ns,0.943
vlsu_slice,power_mw,24.1737
vlsu_slice,setup_slack_ns,0.134132
vlsu_slice,synth_cells,15099
vlsu_slice,timed_endpoints,25526
vlsu_slice,wire_length_um,164076
vlsu_slice_eco,bench_load_latency_cycles,17
vlsu_slice_eco,bench_stream_end_ns,2455.57
vlsu_slice_eco,bench_stream_gbps,67.869
vlsu_slice_eco,bench_stream_start_ns,524.308
vlsu_slice_eco,cell_area_um2,3229.03
vlsu_slice_eco,core_area_um2,10749.5
vlsu_slice_eco,die_area_um2,11202.1
vlsu_slice_eco,excepted_endpoints,0
vlsu_slice_eco,exceptions,1
vlsu_slice_eco,hold_slack_ns,0.006004
vlsu_slice_eco,period_ns,0.943
vlsu_slice_eco,power_mw,24.3004
vlsu_slice_eco,setup_slack_ns,0.064421
vlsu_slice_eco,synth_cells,15207
vlsu_slice_eco,timed_endpoints,25526
vlsu_slice_eco,wire_length_um,167839
