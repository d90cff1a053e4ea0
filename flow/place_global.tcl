source [file join [file dirname [info script]] common.tcl]

load_stage

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage

save_stage
