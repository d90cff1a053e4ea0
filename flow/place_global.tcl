source [file join [file dirname [info script]] common.tcl]

load_stage

global_placement -timing_driven -density $place_density

# one tie cell beside each load, since the top ties every slice_id from one cell per value
repair_tie_fanout

estimate_parasitics -placement
report_stage

save_stage
