name,figure,value
pcx_slice,bench_grant_to_beat_cycles,7
pcx_slice,bench_patches_per_cycle,0.9998
pcx_slice,cell_area_um2,4861.54
pcx_slice,core_area_um2,11338.7
pcx_slice,die_area_um2,19443.9
pcx_slice,excepted_endpoints,486
pcx_slice,exceptions,18
pcx_slice,hold_slack_ns,0.007248
pcx_slice,max_delays_ns,15.889
pcx_slice,period_ns,0.889
pcx_slice,power_mw,25.6873
pcx_slice,setup_slack_ns,0.036338
pcx_slice,synth_cells,18264
pcx_slice,timed_endpoints,57549
pcx_slice,wire_length_um,247528
