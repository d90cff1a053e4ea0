name,figure,value
pcx_slice,bench_grant_to_beat_cycles,7
pcx_slice,bench_patches_per_cycle,0.9998
pcx_slice,cell_area_um2,4711.77
pcx_slice,core_area_um2,11338.7
pcx_slice,die_area_um2,19443.9
pcx_slice,excepted_endpoints,486
pcx_slice,exceptions,18
pcx_slice,hold_slack_ns,0.004852
pcx_slice,max_delays_ns,15.889
pcx_slice,period_ns,0.889
pcx_slice,power_mw,25.2081
pcx_slice,setup_slack_ns,0.01505
pcx_slice,synth_cells,18918
pcx_slice,timed_endpoints,57699
pcx_slice,wire_length_um,262286
pcx_slice_eco,bench_grant_to_beat_cycles,7
pcx_slice_eco,bench_patches_per_cycle,0.9998
pcx_slice_eco,cell_area_um2,4666.71
pcx_slice_eco,core_area_um2,11338.7
pcx_slice_eco,die_area_um2,19443.9
pcx_slice_eco,excepted_endpoints,486
pcx_slice_eco,exceptions,18
pcx_slice_eco,hold_slack_ns,0.00898
pcx_slice_eco,max_delays_ns,15.889
pcx_slice_eco,period_ns,0.889
pcx_slice_eco,power_mw,24.6928
pcx_slice_eco,setup_slack_ns,0.008555
pcx_slice_eco,synth_cells,18257
pcx_slice_eco,timed_endpoints,57702
pcx_slice_eco,wire_length_um,271876
pcx_slice_eco2,bench_grant_to_beat_cycles,7
pcx_slice_eco2,bench_patches_per_cycle,0.9998
pcx_slice_eco2,cell_area_um2,4666.71
pcx_slice_eco2,core_area_um2,11338.7
pcx_slice_eco2,die_area_um2,19443.9
pcx_slice_eco2,excepted_endpoints,486
pcx_slice_eco2,exceptions,18
pcx_slice_eco2,hold_slack_ns,0.008981
pcx_slice_eco2,max_delays_ns,15.889
pcx_slice_eco2,period_ns,0.889
pcx_slice_eco2,power_mw,24.6929
pcx_slice_eco2,setup_slack_ns,0.008622
pcx_slice_eco2,synth_cells,18918
pcx_slice_eco2,timed_endpoints,57702
pcx_slice_eco2,wire_length_um,271901
pcx_top,bench_grant_to_beat_cycles,7
pcx_top,bench_patches_per_cycle,0.9998
pcx_top,cell_area_um2,3936.5
pcx_top,core_area_um2,244851
pcx_top,die_area_um2,245388
pcx_top,excepted_endpoints,384
pcx_top,exceptions,37
pcx_top,hold_slack_ns,0.00418
pcx_top,max_delays_ns,15.889
pcx_top,period_ns,0.889
pcx_top,power_mw,211.64
pcx_top,setup_slack_ns,0.018824
pcx_top,synth_cells,15047
pcx_top,timed_endpoints,29217
pcx_top,wire_length_um,956295
pcx_top_eco,bench_grant_to_beat_cycles,7
pcx_top_eco,bench_patches_per_cycle,0.9998
pcx_top_eco,cell_area_um2,3925.39
pcx_top_eco,core_area_um2,244851
pcx_top_eco,die_area_um2,245388
pcx_top_eco,excepted_endpoints,384
pcx_top_eco,exceptions,37
pcx_top_eco,hold_slack_ns,0.00681
pcx_top_eco,max_delays_ns,15.889
pcx_top_eco,period_ns,0.889
pcx_top_eco,power_mw,207.439
pcx_top_eco,setup_slack_ns,0.022985
pcx_top_eco,synth_cells,15013
pcx_top_eco,timed_endpoints,29205
pcx_top_eco,wire_length_um,952919
pcx_top_eco2,bench_grant_to_beat_cycles,7
pcx_top_eco2,bench_patches_per_cycle,0.9998
pcx_top_eco2,cell_area_um2,3925.39
pcx_top_eco2,core_area_um2,244851
pcx_top_eco2,die_area_um2,245388
pcx_top_eco2,excepted_endpoints,384
pcx_top_eco2,exceptions,37
pcx_top_eco2,hold_slack_ns,0.00681
pcx_top_eco2,max_delays_ns,15.889
pcx_top_eco2,period_ns,0.889
pcx_top_eco2,power_mw,207.44
pcx_top_eco2,setup_slack_ns,0.022985
pcx_top_eco2,synth_cells,15013
pcx_top_eco2,timed_endpoints,29205
pcx_top_eco2,wire_length_um,952919
