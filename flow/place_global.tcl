source [file join [file dirname [info script]] common.tcl]

load_stage

# PLACE_SEED draws another placement, to see how far a result depends on the draw
set seed 1
if {[info exists ::env(PLACE_SEED)]} {
  set seed $::env(PLACE_SEED)
}
global_placement -timing_driven -density $place_density -random_seed $seed

# input registers at their pins
# Timing-driven placement pulled the credit input register 26 to 37 um from its pin toward the credit counter, since
# with ideal clocks its input path showed over 100 ps of slack, and the wire, the hold buffers and the clock leaf of
# that path then changed with every draw. Each input named here has its first register and the logic ahead of it
# moved, after global placement, into an inclusive square region under its pin, twice the reach on a side, which
# legalization and the later stages keep. The cells are moved rather than held there during global placement: with
# the region in place from the start, the placer spread the registers otherwise, and the slice's register tree came
# out 21 ps longer at SS (latency 228.0 to 248.1 ps against 207.3 to 222.3), which the top's hold paths into the
# slices' hull inputs then lacked.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port $pinned_inputs {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set cells {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {$cell in $cells} continue
      lappend cells $cell
      if {[[$cell getMaster] isSequential]} continue
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[llength $cells] > $pinned_input_limit} {
    error "$port reaches [llength $cells] cells before its registers"
  }

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set reach [expr {round($pinned_input_reach * $dbu)}]
  set left [expr {max([$core xMin], min($x - $reach, [$core xMax] - 2 * $reach))}]
  set bottom [expr {max([$core yMin], min($y - $reach, [$core yMax] - 2 * $reach))}]
  set region [odb::dbRegion_create $block pinned_$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom [expr {$left + 2 * $reach}] [expr {$bottom + 2 * $reach}]
  set group [odb::dbGroup_create $region pinned_$port]
  foreach cell $cells {
    $group addInst $cell
    set master [$cell getMaster]
    $cell setLocation [expr {$left + $reach - [$master getWidth] / 2}] [expr {$bottom + $reach - [$master getHeight] / 2}]
  }
  puts "pinned input $port: [join [lmap cell $cells {$cell getName}] {, }]"
}

# one tie cell beside each load, since the top ties every slice_id from one cell per value
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    dict set tie_masters $master [expr {[string match TIEHI* $master] ? "H" : "L"}]
  }
}
dict for {master output} $tie_masters {
  repair_tie_fanout [get_lib_pins */$master/$output]
}

estimate_parasitics -placement
report_stage

save_stage
