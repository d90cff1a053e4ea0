source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_nets.tcl]

load_stage_corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# slices
# Signals cross the slices on M7 alone. The slice abstract is drawn as it is near the edges, where the router ran 356
# wire pieces inside the slices and left end-of-line markers at a ring pin, so the layers below M7 are blocked over
# each slice but for a band along its edges that holds the pins, none deeper than 0.084 um.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inset [expr {round($slice_edge_band * $dbu)}]
foreach name [concat {*}$slice_rows] {
  set box [[$block findInst $name] getBBox]
  foreach layer {M2 M3 M4 M5 M6} {
    set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    $obstruction setExceptPGNetsObstruction
  }
}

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
