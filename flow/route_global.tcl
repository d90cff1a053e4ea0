source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# global route
# Without -allow_congestion the route stops on any overflow that it can't remove, so detailed routing never starts
# on an overflowing design.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack

# repair on routed wires
set enable_nets [scan_enable_nets]
foreach net $enable_nets {
  $net setDoNotTouch 1
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# Hold repair aims at 8 ps, since the slice keeps 7 ps and extraction takes about 1 ps off. It may not take setup
# below 10 ps, because sign-off read the slice's setup 1.6 to 2.8 ps below the flow's final figure (b28, h3).
guard_input_hold
repair_hold -hold_margin 8 -setup_margin 10 -max_buffer_percent 40
place_input_cells_at_pins
detailed_placement
global_route -end_incremental
foreach net $enable_nets {
  $net setDoNotTouch 0
}
check_placement -verbose

estimate_parasitics -global_routing
report_slack
report_stage

save_stage
