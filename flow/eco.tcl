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

# slice input budgets
# At the top, an input of a slice must reach its pin within its budget after the slice's mean register arrival, which
# flat timing checks. The top's own timing reads the slice's view, whose arcs leave more room than the budget, so
# repair can leave a slow wire on such an input: pop_valid of slice 4 reached its pin 8 and 36 ps over its budget in two
# builds, behind BUFx2 slew buffers on spine wires (l9, w2a). The buffers and inverters on the worst path to a pin over
# its budget, less a margin, take a stronger master.
if {[info exists eco_input_budgets]} {
  source $slice_clock_file
}

proc input_budget_misses {} {
  global eco_input_budgets eco_budget_margin slice_clock_insertion
  set misses {}
  foreach slice [get_cells -filter "ref_name == pcx_slice" *] {
    set name [get_full_name $slice]
    set mean [expr {[get_property [get_pins $name/clk] arrival_max_rise] + 1.05 * [dict get $slice_clock_insertion slow]}]
    foreach {patterns limit} $eco_input_budgets {
      foreach pattern $patterns {
        foreach pin [get_pins $name/$pattern] {
          set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
          if {$arrival - $mean > $limit - $eco_budget_margin} {
            lappend misses $pin
          }
        }
      }
    }
  }
  return $misses
}

proc repair_input_budgets {} {
  global eco_budget_masters
  set resized 0
  foreach pin [input_budget_misses] {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    foreach point [get_property $path points] {
      set driver [get_property $point pin]
      if {[get_property $driver direction] ne "output"} continue
      set cell [get_cells -of_objects $driver]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [get_property $cell ref_name]
      foreach {pattern stronger} $eco_budget_masters {
        if {[string match $pattern $master]} {
          replace_cell [get_full_name $cell] [string map [list [lindex [split $master _] 0] $stronger] $master]
          incr resized
          break
        }
      }
    }
  }
  return $resized
}

proc eco_misses {} {
  global eco_setup_margin eco_hold_margin
  set misses {}
  if {[info exists ::eco_input_budgets] && [llength [input_budget_misses]]} {
    lappend misses budgets
  }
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

# Hold buffers on a path short of its setup aim take other masters where every path through them keeps the hold
# margin. The repair's delay steps are coarse: on the slice's rst_n input an HB2 and a BUFx3 left 14.1 ps of hold at
# FF and 5.1 ps of setup at SS, where a BUFx3 and an HB2 of the low threshold give 9.6 and 21.9 ps. The masters of up
# to three buffers on a path are tried together, since one at a time no change kept the margin.
proc master_choices {count} {
  global eco_hold_trim_masters
  if {$count == 0} {
    return [list {}]
  }
  set choices {}
  foreach rest [master_choices [expr {$count - 1}]] {
    foreach master $eco_hold_trim_masters {
      lappend choices [concat [list $master] $rest]
    }
  }
  return $choices
}

proc trim_hold_buffers {} {
  global eco_setup_margin eco_hold_margin hold_delay_cells
  set delay_cells [get_lib_cells $hold_delay_cells]
  unset_dont_use $delay_cells
  set trimmed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    set endpoint [get_property $path endpoint]
    set buffers {}
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $inst]]} {
        lappend buffers $inst
        lappend outputs $pin
      }
    }
    if {[llength $buffers] == 0 || [llength $buffers] > 3} continue
    set originals [lmap inst $buffers { get_property [get_lib_cells -of_objects $inst] name }]
    set best [list [get_property $endpoint slack_max] $originals]
    foreach choice [master_choices [llength $buffers]] {
      foreach inst $buffers master $choice {
        replace_cell $inst $master
      }
      set hold [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_min }]]
      set setup [get_property $endpoint slack_max]
      if {$hold >= $eco_hold_margin && $setup > [lindex $best 0]} {
        set best [list $setup $choice]
      }
    }
    foreach inst $buffers master [lindex $best 1] {
      replace_cell $inst $master
    }
    if {[lindex $best 1] ne $originals} {
      puts [format "eco hold trim: %s from %s to %s, setup at %s %.2f" [join [lmap inst $buffers { get_full_name $inst }]] \
        [join $originals] [join [lindex $best 1]] [get_full_name $endpoint] [lindex $best 0]]
      incr trimmed
    }
  }
  set_dont_use $delay_cells
  return $trimmed
}

# Ends that repair leaves short of the hold margin (RSZ-0064) may take a delay cell ahead of their pin: of the trim
# masters, the one that meets both margins with the most setup left, or else the one that leaves hold and setup
# furthest above their margins at the worse of the two, where that beats the end as it stands. On the slice's rst_n
# input repair left 0.5 ps of hold at FF with 16.7 ps of setup at SS, and no cell gives that path both margins.
proc mend_hold_misses {round} {
  global eco_hold_margin eco_hold_setup_margin eco_hold_trim_masters hold_delay_cells
  set block [ord::get_db_block]
  set delay_cells [get_lib_cells $hold_delay_cells]
  unset_dont_use $delay_cells
  set mended 0
  foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [get_property $path endpoint]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[$inst isDoNotTouch]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[string match hold_mend* [get_full_name $driver]]} continue
    set start [expr {min([get_property $pin slack_min] - $eco_hold_margin, [get_property $pin slack_max] - $eco_hold_setup_margin)}]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set name hold_mend${round}_$mended
    set buffer [insert_buffer -buffer_cell [lindex $eco_hold_trim_masters 0] -load_pins $pin -buffer_name $name \
      -net_name ${name}_net]
    set best {}
    foreach master $eco_hold_trim_masters {
      replace_cell $buffer $master
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      set met [expr {$hold >= $eco_hold_margin && $setup >= $eco_hold_setup_margin}]
      set score [expr {$met ? 1e6 + $setup : min($hold - $eco_hold_margin, $setup - $eco_hold_setup_margin)}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $master $hold $setup]
      }
    }
    if {[lindex $best 0] <= $start} {
      # the end is better without a cell: take it out again
      set buffer_inst [$block findInst [get_full_name $buffer]]
      set buffer_net [[$buffer_inst findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer_inst
      odb::dbNet_destroy $buffer_net
      continue
    }
    replace_cell $buffer [lindex $best 1]
    puts [format "eco hold mend: %s %s ahead of %s, hold %.2f, setup %.2f" $name [lindex $best 1] [get_full_name $pin] \
      [lindex $best 2] [lindex $best 3]]
    incr mended
  }
  set_dont_use $delay_cells
  return $mended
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

  # A setup slack between 0 and its aim gets no repair round of its own, only the trim of its hold buffers where the
  # level allows it. No round is taken back, and on r30's routed top such a round raised the router's setup and cost
  # 6.1 ps of sign-off's (k4).
  set aim_only [expr {$misses eq "setup" && [worst_slack -max] >= 0}]
  if {$aim_only && !$eco_hold_trim} {
    puts "eco round $round: setup misses only its aim"
    break
  }

  remove_fillers
  set round_cells [cell_places]
  set round_pins [net_pins]

  global_route -start_incremental
  if {$eco_hold_trim} {
    puts "eco round $round: [trim_hold_buffers] hold buffers trimmed"
  }
  if {!$aim_only} {
    # Nets held constant by the mode's case analysis have no slew for the timer, though sign-off limits it: a test_mode
    # net at the top reached 330 ps against 320 (n9), so design repair sees them free.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_spine_slew -slew_margin $eco_slew_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin
    if {[info exists eco_input_budgets]} {
      puts "eco round $round: [repair_input_budgets] cells sized up on slice inputs over their budget"
    }
    if {$eco_hold_trim} {
      puts "eco round $round: [mend_hold_misses $round] hold ends mended"
    }
  }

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
