source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# Pins whose hold sign-off reads below the router here take more uncertainty for the repair alone. The final stage
# reads the constraints again.
foreach {pattern uncertainty} $eco_pin_hold_uncertainty {
  set_clock_uncertainty -hold $uncertainty [get_pins $pattern]
}
guard_input_hold
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set eco_files [file rootname $::env(STAGE_OUTPUT)]

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc eco_misses {} {
  global eco_setup_margin eco_hold_margin
  set misses {}
  if {[worst_slack -max] < $eco_setup_margin} {
    lappend misses setup
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    lappend misses hold
  }
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    lappend misses limits
  }
  return $misses
}

proc report_corner_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco %s %s: setup %.2f hold %.2f" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  puts "eco $label: slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count], fanout violations [sta::max_fanout_violation_count]"
}

# the routed start
set fill_cells [lsort -unique [lmap inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  [$inst getMaster] getName
}]]

read_signoff_parasitics [file rootname $::env(STAGE_INPUT)].def ${eco_files}_start.spef
report_corner_slack routed
report_slack

# nets kept from repair
# The clock nets keep their tree. At the top the scan enable tree is kept as well, as at global route.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend kept_nets $net
  }
}
if {$eco_keep_scan_enable} {
  lappend kept_nets {*}[scan_enable_nets]
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "eco: [llength $kept_nets] nets kept from repair"

# repair rounds
# Each round repairs on extracted wires, places the new and resized cells with every other cell locked, routes again
# the nets whose pins changed, and extracts again.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set misses [eco_misses]
  puts "eco round $round: misses [expr {[llength $misses] ? $misses : {none}}]"
  if {[llength $misses] == 0} break

  # A setup slack between 0 and its aim gets no round of its own. No round is taken back, and on r30's routed top
  # such a round raised the router's setup and cost 6.1 ps of sign-off's (k4).
  if {$misses eq "setup" && [worst_slack -max] >= 0} {
    puts "eco round $round: setup misses only its aim"
    break
  }

  remove_fillers
  set round_cells [cell_places]
  set round_pins [net_pins]

  global_route -start_incremental
  # Nets held constant by the mode's case analysis have no slew for the timer, though sign-off limits it: a test_mode
  # net at the top reached 330 ps against 320 (n9), so design repair sees them free.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_spine_slew -slew_margin $eco_slew_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin

  # legalize the changed cells alone
  set locked {}
  set changed_cells 0
  set kept_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name]} {
      incr changed_cells
      continue
    }
    incr kept_cells
    if {[lindex [dict get $round_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr changed_cells
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  incr changed_cells [expr {[dict size $round_cells] - $kept_cells}]
  if {$changed_cells == 0} {
    # a repair that changes no cell can still take the wires off the nets that it tried
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    global_route -end_incremental
    detailed_route -output_drc [file rootname $::env(STAGE_OUTPUT)].drc.rpt -verbose 1
    puts "eco round $round: repair changed no cell"
    break
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  check_placement -verbose

  # wires of nets whose pins changed or moved
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name]} continue
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$place ne [dict get $round_cells $name]} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  dict for {name pins} [net_pins] {
    set changed [expr {![dict exists $round_pins $name] || [dict get $round_pins $name] ne $pins}]
    foreach pin $pins {
      if {$changed} break
      set changed [dict exists $moved [string range $pin 0 [string last / $pin]-1]]
    }
    if {!$changed} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco round $round: [dict size $moved] cells resized or moved, $rerouted nets to route"

  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(STAGE_OUTPUT)].drc.rpt -verbose 1

  write_def ${eco_files}_round.def
  read_signoff_parasitics ${eco_files}_round.def ${eco_files}_round.spef
  report_corner_slack "round $round"
}

foreach net $kept_nets {
  $net setDoNotTouch 0
}

check_antennas -report_file [file rootname $::env(STAGE_OUTPUT)].antenna.rpt
report_slack
report_stage

save_stage

# changes against the routed start
exec python3 scripts/eco_changes.py [file rootname $::env(STAGE_INPUT)].def $::env(STAGE_DEF) \
  --list [file dirname $::env(STAGE_OUTPUT)]/eco_rerouted_nets.txt > [file dirname $::env(STAGE_OUTPUT)]/eco_changes.rpt
puts [exec cat [file dirname $::env(STAGE_OUTPUT)]/eco_changes.rpt]
