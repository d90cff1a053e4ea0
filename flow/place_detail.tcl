source [file join [file dirname [info script]] common.tcl]

load_stage

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage

save_stage
