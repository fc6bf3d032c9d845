name,figure,value
omu_slice,bench_cycles,19142
omu_slice,bench_descent_contexts,8
omu_slice,bench_updates_per_kcycle,2230
omu_slice,bench_window_end_ns,29875
omu_slice,bench_window_start_ns,7364
omu_slice,cell_area_um2,7100.02
omu_slice,core_area_um2,24589.1
omu_slice,die_area_um2,24604.2
omu_slice,excepted_endpoints,0
omu_slice,exceptions,1
omu_slice,hold_slack_ns,0.013143
omu_slice,period_ns,1.176
omu_slice,power_mw,29.48
omu_slice,setup_slack_ns,0.06418
omu_slice,synth_cells,41584
omu_slice,timed_endpoints,41669
omu_slice,wire_length_um,408033
omu_slice_eco,bench_cycles,19142
omu_slice_eco,bench_descent_contexts,8
omu_slice_eco,bench_updates_per_kcycle,2230
omu_slice_eco,bench_window_end_ns,29875
omu_slice_eco,bench_window_start_ns,7364
omu_slice_eco,cell_area_um2,7100.02
omu_slice_eco,core_area_um2,24589.1
omu_slice_eco,die_area_um2,24604.2
omu_slice_eco,excepted_endpoints,0
omu_slice_eco,exceptions,1
omu_slice_eco,hold_slack_ns,0.013143
omu_slice_eco,period_ns,1.176
omu_slice_eco,power_mw,29.4818
omu_slice_eco,setup_slack_ns,0.064179
omu_slice_eco,synth_cells,48277
omu_slice_eco,timed_endpoints,41674
omu_slice_eco,wire_length_um,408050
omu_top,bench_cycles,19142
omu_top,bench_descent_contexts,8
omu_top,bench_updates_per_kcycle,2230
omu_top,bench_window_end_ns,29875
omu_top,bench_window_start_ns,7364
omu_top,cell_area_um2,7114.28
omu_top,core_area_um2,234002
omu_top,die_area_um2,242662
omu_top,excepted_endpoints,0
omu_top,exceptions,1
omu_top,hold_slack_ns,0.023143
omu_top,period_ns,1.176
omu_top,power_mw,243.385
omu_top,setup_slack_ns,0.081641
omu_top,synth_cells,29477
omu_top,throughput_margin_per_kcycle,230
omu_top,timed_endpoints,50922
omu_top,wire_length_um,658891
omu_top_eco,bench_cycles,19142
omu_top_eco,bench_descent_contexts,8
omu_top_eco,bench_updates_per_kcycle,2230
omu_top_eco,bench_window_end_ns,29875
omu_top_eco,bench_window_start_ns,7364
omu_top_eco,cell_area_um2,7114.28
omu_top_eco,core_area_um2,234002
omu_top_eco,die_area_um2,242662
omu_top_eco,excepted_endpoints,0
omu_top_eco,exceptions,1
omu_top_eco,hold_slack_ns,0.02244
omu_top_eco,period_ns,1.176
omu_top_eco,power_mw,243.387
omu_top_eco,setup_slack_ns,0.08036
omu_top_eco,synth_cells,48012
omu_top_eco,throughput_margin_per_kcycle,230
omu_top_eco,timed_endpoints,50927
omu_top_eco,wire_length_um,658900
