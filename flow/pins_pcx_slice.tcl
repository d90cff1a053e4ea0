source [file join [file dirname [info script]] common.tcl]

load_stage

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set centre_west [expr {$sram_width + $macro_halo_x}]
set centre_east [expr {$die_width - $sram_width - $macro_halo_x}]
set centre_middle [expr {$die_width / 2}]
set column_bottom [expr {$die_height - 2 * $sram_height}]

# engine edge: ingress west of the middle, egress east of it
set engine {}
lappend engine {*}[spread [bus_ports {hull_valid hull_ready hull_tag hull_data}] $centre_west $centre_middle]
lappend engine {*}[spread [bus_ports {tess_valid tess_credit tess_data}] $centre_middle $centre_east]
place_edge $engine_edge $pin_layer_horizontal_edge $engine

# crossbar edge: send side west, queue head, clock and test in the middle, egress side east
set middle_ports [bus_ports {head_valid head_cull head_tag head_work rst_n clk scan_en test_mode pop_valid pop_cull pop_dest egress_free egress_taken}]
set middle_width [expr {$crossbar_pin_pitch * [llength $middle_ports]}]
set middle_west [expr {$centre_middle - $middle_width / 2}]
set middle_east [expr {$centre_middle + $middle_width / 2}]
set crossbar {}
lappend crossbar {*}[spread [bus_ports {xbar_out_valid xbar_out_dest xbar_out_data}] $centre_west $middle_west]
lappend crossbar {*}[spread $middle_ports $middle_west $middle_east]
lappend crossbar {*}[spread [bus_ports {xbar_in_valid xbar_in_data}] $middle_east $centre_east]

# scan ports below the strips that their chains will run through, west to east
set core_chain_width [expr {($centre_east - $centre_west) / [llength $scan_core_bits]}]
set x $centre_west
foreach bit $scan_core_bits {
  set x [expr {$x + $core_chain_width}]
  lappend crossbar [list "scan_in\[$bit\]" [expr {$x - $core_chain_width / 2}]]
  lappend crossbar [list "scan_out\[$bit\]" [expr {$x - $core_chain_width / 2}]]
}
foreach bit $scan_ring_bits {
  lappend crossbar [list "scan_in\[$bit\]" $centre_east] [list "scan_out\[$bit\]" $centre_east]
}
place_edge $crossbar_edge $pin_layer_horizontal_edge $crossbar

# ring edge, below the east column
set ring [bus_ports {ring_in ring_clk ring_rst_n slice_id ring_out}]
place_edge $ring_edge $pin_layer_vertical_edge [spread $ring 1.0 [expr {$column_bottom - 1.0}]]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

save_stage
