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
