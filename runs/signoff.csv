name,figure,value
omu_slice,bench_cycles,26702
omu_slice,bench_descent_contexts,8
omu_slice,bench_updates_per_kcycle,1598
omu_slice,bench_window_end_ns,39816
omu_slice,bench_window_start_ns,8414
omu_slice,cell_area_um2,5775.79
omu_slice,core_area_um2,21819.2
omu_slice,die_area_um2,21834
omu_slice,excepted_endpoints,0
omu_slice,exceptions,2
omu_slice,hold_slack_ns,0.013273
omu_slice,period_ns,1.176
omu_slice,power_mw,27.6342
omu_slice,setup_slack_ns,0.040708
omu_slice,synth_cells,32849
omu_slice,timed_endpoints,29375
omu_slice,wire_length_um,347213
omu_top,bench_cycles,26702
omu_top,bench_descent_contexts,8
omu_top,bench_updates_per_kcycle,1598
omu_top,bench_window_end_ns,39816
omu_top,bench_window_start_ns,8414
omu_top,cell_area_um2,4615.24
omu_top,core_area_um2,208764
omu_top,die_area_um2,217176
omu_top,excepted_endpoints,0
omu_top,exceptions,2
omu_top,hold_slack_ns,0.014891
omu_top,period_ns,1.176
omu_top,power_mw,226.982
omu_top,setup_slack_ns,0.117854
omu_top,synth_cells,20584
omu_top,throughput_margin_per_kcycle,-402
omu_top,timed_endpoints,25392
omu_top,wire_length_um,567343
