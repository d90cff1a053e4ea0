source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_nets.tcl]

load_stage_corners
route_estimates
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

# The spine repeaters stand 200 um apart, which M2 can't carry within the slew limit, and the router had put 17% of
# their chains' wire on M2 there (i8), so M2 keeps little of its room in the spine.
set south_top [expr {[[[$block findInst [lindex $slice_rows 1 0]] getBBox] yMax] / double($dbu)}]
set north_bottom [expr {[[[$block findInst [lindex $slice_rows 0 0]] getBBox] yMin] / double($dbu)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set_global_routing_region_adjustment [list 0 $south_top $die_width $north_bottom] -layer M2 \
  -adjustment $spine_m2_adjustment
global_route -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack

# clock balance between the slices and the spine
# The die's engine ports count from the mean clock arrival of the top's own registers, and the slices' port budgets
# from the mean of the slices' registers, so the two means must meet. The tree builder's latency for the spine's
# registers moved by 28 ps at SS between two builds of one design (runs e14 and e15), and its estimate of the trunk at
# the clock tree stage by 39 ps, while the routed trunk stayed within 1 ps. With both trees globally routed, the
# slices' mean (clk pin arrival, midway between early and late, plus the slice's own mean from its routed build) is
# measured against the spine's at FF, and buffer stages go in ahead of the trunk's root, which makes the slices
# later, or ahead of the spine tree's root, which makes the spine later, until the slices lag the spine by the
# target within the tolerance.
source $slice_clock_file

set block [ord::get_db_block]
set core_net [[[$block findInst $clock_mux_cell] findITerm Y] getNet]
set root [$block findInst clock_trunk_root]

# a buffer stage ahead of the trunk's root (the slices later) or of the spine tree's root (the spine later)
proc balance_stage {side stage} {
  global block core_net clock_trunk_master
  if {$side eq "trunk"} {
    set name clock_trunk_balance$stage
    set loads [get_pins clock_trunk_root/A]
  } else {
    set name clock_spine_balance$stage
    set loads [lmap iterm [$core_net getITerms] {
      if {[$iterm isOutputSignal] || [string match clock_trunk* [[$iterm getInst] getName]]} continue
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
  }

  # the trunk's root and an earlier stage are kept cells, freed while a stage goes in ahead of them
  set kept {}
  foreach pin $loads {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  set load_net [[$block findITerm [get_full_name [lindex $loads 0]]] getNet]
  set net_kept [$load_net isDoNotTouch]
  $load_net setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $clock_trunk_master -load_pins $loads -buffer_name $name -net_name ${name}_net]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  $load_net setDoNotTouch $net_kept
  set inst [$block findInst [get_full_name $buffer]]
  set net [[$inst findITerm Y] getNet]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
  $inst setDoNotTouch 1
  puts [format "clock balance: %s ahead of %s" $name [join [lmap pin $loads { get_full_name $pin }]]]
  detailed_placement
  estimate_parasitics -global_routing
}

# The trunk's root and its delay stage take each pair of trim masters, and keep the pair that leaves the lags deepest
# inside their windows at FF and at SS. The root drives the trunk's longest wire and moves the lag by up to about
# 10 ps at FF, the delay stage a short one and moves it by a few ps, so together they trim in finer steps. The lags
# at FF and at SS of every pair and the kept pair's depth inside the windows are returned.
proc trim_trunk {} {
  global block clock_trim_masters slice_clock_lag_windows
  set delay [lindex [lmap inst [$block getInsts] {
    if {![string match clock_trunk_delay* [$inst getName]]} continue
    set inst
  }] 0]
  $delay setDoNotTouch 0
  set lags {fast {} slow {}}
  set best ""
  foreach root_master $clock_trim_masters {
    replace_cell clock_trunk_root $root_master
    foreach delay_master $clock_trim_masters {
      replace_cell [$delay getName] $delay_master
      set depth 1e9
      set text {}
      foreach corner {fast slow} name {FF SS} {
        lassign [dict get $slice_clock_lag_windows $corner] low high
        set lag [slice_lag $corner]
        set depth [expr {min($depth, $lag - $low, $high - $lag)}]
        lappend text [format "%+.1f ps at %s" $lag $name]
        dict lappend lags $corner $lag
      }
      puts "clock balance: root $root_master, delay stage $delay_master, the slices lag by [join $text { and }]"
      if {$best eq "" || $depth > [lindex $best 2]} {
        set best [list $root_master $delay_master $depth]
      }
    }
  }
  replace_cell clock_trunk_root [lindex $best 0]
  replace_cell [$delay getName] [lindex $best 1]
  $delay setDoNotTouch 1
  return [list $lags [lindex $best 2]]
}

# A stage moves the lag by 11 to 14 ps at FF, and the trim by up to about 15 ps, always making the slices later. So
# the spine takes stages while the slices lag by more than the FF window with the strongest trim, then the trunk is
# trimmed, and the trunk takes a stage while even the weakest trim leaves the slices short of a window.
report_balance
global_route -start_incremental
$root setDoNotTouch 0
for {set stage 0} {$stage < $clock_balance_stages} {incr stage} {
  replace_cell clock_trunk_root [lindex $clock_trim_masters 0]
  if {[slice_lag fast] > [lindex [dict get $slice_clock_lag_windows fast] 1]} {
    $root setDoNotTouch 1
    balance_stage spine $stage
    $root setDoNotTouch 0
    continue
  }
  lassign [trim_trunk] lags depth
  if {$depth >= 0} break
  set short 0
  foreach corner {fast slow} {
    if {[tcl::mathfunc::max {*}[dict get $lags $corner]] < [lindex [dict get $slice_clock_lag_windows $corner] 0]} {
      set short 1
    }
  }
  if {!$short} break
  $root setDoNotTouch 1
  balance_stage trunk $stage
  $root setDoNotTouch 0
}

# a stage added last is trimmed too
if {$stage == $clock_balance_stages} {
  trim_trunk
}
$root setDoNotTouch 1
global_route -end_incremental
estimate_parasitics -global_routing
report_balance

# repair on routed wires
# Design repair runs with the scan enable and test mode nets free and out of case analysis, since the tree that
# placement built can exceed the slew limit on routed wires (r27: a BUFx2 driving 14 SE pins over 108 um reached
# 384 ps at SS against 320), and a net held constant has no slew to repair. It keeps 20% of the slew limit in hand,
# because the routed tree is repaired no more: sign-off read a 255 um net of the tree 15% over the limit after a
# repair here with 10% (e22). Timing repair then keeps the tree, which the constraints hold at 0.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_spine_slew -slew_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
set kept_nets [scan_enable_nets]
hold_nets $kept_nets
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3 -max_buffer_percent 40

# slice outputs against their budget
# The slice keeps 150 ps of its spine and crossbar outputs' cycle, from its registers' mean to the pin, with the
# output loaded as its constraints assume (6 fF). Repair at the top may hang a long wire on such a pin, because the
# path beyond has slack: on e24 u_slice6/xbar_out_data[119] drove 17.8 fF to a buffer 65 um away and took 158.6 ps in
# flat timing. Every such output whose share, counted here from the slice's mean (clk pin midway between early and
# late, plus the slice's own mean) to the late arrival at the pin, exceeds the limit gets a buffer of its own at the
# pin. This count read 26 ps above flat timing's on that pin, so the limit errs on the safe side.
set buffered_outputs 0
foreach slice [concat {*}$slice_rows] {
  set mean [expr {[mid_arrival $slice/clk slow] + [dict get $slice_clock_insertion slow]}]
  foreach pin [get_pins -of_objects [get_cells $slice] -filter "direction == output"] {
    set name [get_full_name $pin]
    if {![regexp $slice_output_budget_pins $name]} continue
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} continue
    set share [expr {max($rise, $fall) - $mean}]
    if {$share <= $slice_output_share_limit} continue
    set net [[$block findITerm $name] getNet]

    # a spine wire's first repeater already stands at the pin, and its held net takes no buffer
    if {[$net isDoNotTouch]} {
      puts [format "slice output %s: share %.1f ps, held by its spine repeater" $name $share]
      continue
    }
    set buffer [insert_buffer -buffer_cell $slice_output_buffer -net [get_nets [$net getName]] \
      -buffer_name slice_output_buffer_$buffered_outputs -net_name slice_output_net_$buffered_outputs]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    puts [format "slice output %s: share %.1f ps, buffered" $name $share]
    incr buffered_outputs
  }
}
puts "slice outputs buffered: $buffered_outputs"

detailed_placement
global_route -end_incremental
release_nets $kept_nets
check_placement -verbose

estimate_parasitics -global_routing
report_slack
report_stage

save_stage
