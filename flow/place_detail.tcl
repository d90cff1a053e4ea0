source [file join [file dirname [info script]] common.tcl]

load_stage

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# the scan enable is held by case analysis, so setup repair would take its tree apart
set enable_nets [scan_enable_nets]
foreach net $enable_nets {
  $net setDoNotTouch 1
}
repair_timing -setup
foreach net $enable_nets {
  $net setDoNotTouch 0
}

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage

save_stage
