source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_nets.tcl]

load_stage_corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# global route
# Without -allow_congestion the route stops on any overflow that it can't remove.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack

# repair on routed wires
set kept_nets [scan_enable_nets]
hold_nets $kept_nets
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3 -max_buffer_percent 40
detailed_placement
global_route -end_incremental
release_nets $kept_nets
check_placement -verbose

estimate_parasitics -global_routing
report_slack
report_stage

save_stage
