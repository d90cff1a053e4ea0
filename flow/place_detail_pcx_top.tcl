source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_nets.tcl]

load_stage
set_signal_wire_estimate

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# the scan enable is held by case analysis, so setup repair would take its tree apart
set enable_nets [scan_enable_nets]
hold_nets $enable_nets
repair_timing -setup
release_nets $enable_nets

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage

save_stage
