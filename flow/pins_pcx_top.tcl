source [file join [file dirname [info script]] common.tcl]

load_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [expr {$die_width / 2}]

# engine ports straight over their slice's engine pins: north row up, south row down
set north {}
set south {}
set engines [llength [concat {*}$slice_rows]]
set engine 0
foreach row $slice_rows edge {top bottom} {
  foreach name $row {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^([a-z_]+)(?:\[([0-9]+)\])?$} $pin -> base bit]} continue
      if {![string match hull_* $base] && ![string match tess_* $base]} continue
      set width [llength [get_ports -quiet "$base\[*\]"]]
      set port [expr {$bit eq "" ? "$base\[$engine\]" : "$base\[[expr {$width / $engines * $engine + $bit}]\]"}]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$edge eq "top"} {
        lappend north [list $port $x]
      } else {
        lappend south [list $port $x]
      }
    }
    incr engine
  }
}

# clock and reset come down the channel between slices 1 and 2
set left [[[$block findInst [lindex $slice_rows 0 1]] getBBox] xMax]
set right [[[$block findInst [lindex $slice_rows 0 2]] getBBox] xMin]
set channel_middle [expr {($left + $right) / 2.0 / $dbu}]
lappend north [list clk [expr {$channel_middle - 0.5}]] [list rst_n [expr {$channel_middle + 0.5}]]
place_edge top $pin_layer_horizontal_edge $north
place_edge bottom $pin_layer_horizontal_edge $south

# ring: input and clocks beside the top ring station, output level with the last slice's ring output
set spine_bottom [expr {[[[$block findInst [lindex $slice_rows 1 0]] getBBox] yMax] / double($dbu)}]
set spine_top [expr {[[[$block findInst [lindex $slice_rows 0 0]] getBBox] yMin] / double($dbu)}]
set last_station [$block findInst [lindex $slice_rows end end]]
set ring_out_heights {}
foreach iterm [$last_station getITerms] {
  if {[string match {ring_out*} [[$iterm getMTerm] getName]]} {
    lappend ring_out_heights [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}]
  }
}
set ring_ports [bus_ports {ring_in ring_clk ring_rst_n}]
set ring_out_ports [spread [bus_ports ring_out] [tcl::mathfunc::min {*}$ring_out_heights] \
  [tcl::mathfunc::max {*}$ring_out_heights]]

# scan and test: each slice's chains on the edge of its half, north slices' above the spine and south slices' below,
# and the top's own chains on the edge of the half whose registers they hold, beside the spine
set columns [llength [lindex $slice_rows 0]]
set slice_chains [expr {[llength [get_ports scan_in*]] - [llength $scan_core_bits] - [llength $scan_ring_bits]}]
set chain_ports [dict create west_north {} west_south {} east_north {} east_south {}]
for {set bit 0} {$bit < $slice_chains} {incr bit} {
  set slice [expr {$bit / $slice_scan_chains}]
  set side [expr {$slice % $columns < $columns / 2 ? "west" : "east"}]
  set half [expr {$slice < $columns ? "north" : "south"}]
  dict lappend chain_ports ${side}_$half "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set own {scan_en test_mode ring_access}
set own_east {}
foreach bit [concat $scan_core_bits $scan_ring_bits] {
  if {$bit in $scan_east_bits} {
    lappend own_east "scan_in\[$bit\]" "scan_out\[$bit\]"
  } else {
    lappend own "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
set west [spread [lreverse [dict get $chain_ports west_north]] $spine_top [expr {$die_height - $slice_margin}]]
lappend west {*}[spread $own $spine_bottom $spine_top]
lappend west {*}[spread [dict get $chain_ports west_south] $slice_margin $spine_bottom]
place_edge left $pin_layer_vertical_edge $west

set east [spread [concat $ring_ports $own_east] $spine_bottom $spine_top]
lappend east {*}$ring_out_ports
lappend east {*}[spread [lreverse [dict get $chain_ports east_north]] $spine_top [expr {$die_height - $slice_margin}]]
lappend east {*}[spread [dict get $chain_ports east_south] $slice_margin $spine_bottom]
place_edge right $pin_layer_vertical_edge $east

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

save_stage
