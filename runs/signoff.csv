name,figure,value
omu_slice,bench_cycles,36544
omu_slice,bench_descent_contexts,8
omu_slice,bench_updates_per_kcycle,1168
omu_slice,bench_window_end_ns,51845
omu_slice,bench_window_start_ns,8869
omu_slice,cell_area_um2,5582.23
omu_slice,core_area_um2,22305.2
omu_slice,die_area_um2,22320
omu_slice,excepted_endpoints,0
omu_slice,exceptions,2
omu_slice,hold_slack_ns,0.011585
omu_slice,period_ns,1.176
omu_slice,power_mw,19.0303
omu_slice,setup_slack_ns,0.038787
omu_slice,synth_cells,31273
omu_slice,timed_endpoints,28059
omu_slice,wire_length_um,320571
omu_top,bench_cycles,36544
omu_top,bench_descent_contexts,8
omu_top,bench_updates_per_kcycle,1168
omu_top,bench_window_end_ns,51845
omu_top,bench_window_start_ns,8869
omu_top,cell_area_um2,4369.04
omu_top,core_area_um2,213192
omu_top,die_area_um2,221904
omu_top,excepted_endpoints,0
omu_top,exceptions,2
omu_top,hold_slack_ns,0.007394
omu_top,period_ns,1.176
omu_top,power_mw,157.993
omu_top,setup_slack_ns,0.04297
omu_top,synth_cells,20584
omu_top,throughput_margin_per_kcycle,-832
omu_top,timed_endpoints,25392
omu_top,wire_length_um,575188
