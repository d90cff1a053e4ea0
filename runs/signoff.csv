name,figure,value
pcx_slice,bench_grant_to_beat_cycles,7
pcx_slice,bench_patches_per_cycle,0.9998
pcx_slice,cell_area_um2,4646.78
pcx_slice,core_area_um2,11338.7
pcx_slice,die_area_um2,19443.9
pcx_slice,excepted_endpoints,486
pcx_slice,exceptions,18
pcx_slice,hold_slack_ns,0.006502
pcx_slice,max_delays_ns,15.889
pcx_slice,period_ns,0.889
pcx_slice,power_mw,24.7049
pcx_slice,setup_slack_ns,0.013253
pcx_slice,synth_cells,18306
pcx_slice,timed_endpoints,57549
pcx_slice,wire_length_um,272985
pcx_top,bench_grant_to_beat_cycles,7
pcx_top,bench_patches_per_cycle,0.9998
pcx_top,cell_area_um2,3896.93
pcx_top,core_area_um2,244851
pcx_top,die_area_um2,245388
pcx_top,excepted_endpoints,384
pcx_top,exceptions,37
pcx_top,hold_slack_ns,0.006385
pcx_top,max_delays_ns,15.889
pcx_top,period_ns,0.889
pcx_top,power_mw,207.958
pcx_top,setup_slack_ns,0.027106
pcx_top,synth_cells,15057
pcx_top,timed_endpoints,29007
pcx_top,wire_length_um,949609
