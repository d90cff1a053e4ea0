source [file join [file dirname [info script]] common.tcl]

load_stage

set block [ord::get_db_block]
set library [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {round($spare_build_reach * $dbu)}]
set clearance [expr {round($spare_clearance * $dbu)}]

# blocked areas: macros with their halos, hard blockages, exclusive regions and the level's keep-outs
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $spare_keepouts {
  lappend blocked [lmap value $box { expr {round($value * $dbu)} }]
}

# a cluster stands in a row, its clearance away from every blocked area
proc free {x y} {
  global block blocked clearance
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] + $clearance <= $x && $x <= [$box xMax] - $clearance && [$box yMin] <= $y && $y < [$box yMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach box $blocked {
    lassign $box x_min y_min x_max y_max
    if {$x_min - $clearance < $x && $x < $x_max + $clearance && $y_min - $clearance < $y && $y < $y_max + $clearance} {
      return 0
    }
  }
  return 1
}

# the free place nearest a wanted one, within a quarter pitch, searched on a 0.54 um step
proc nearest_free {x y} {
  global pitch dbu
  set step [expr {round(0.54 * $dbu)}]
  set rings [expr {$pitch / 4 / $step}]
  for {set ring 0} {$ring <= $rings} {incr ring} {
    set best {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set candidate_x [expr {$x + $i * $step}]
        set candidate_y [expr {$y + $j * $step}]
        if {![free $candidate_x $candidate_y]} continue
        set distance [expr {hypot($i, $j)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $candidate_x $candidate_y]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# registers by clock, and the net of an ungated register that each spare flop will share
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set root [clock_root $inst]
  if {$root ni $spare_clocks} {
    error "register [$inst getName] on clock $root, which has no spare flops"
  }
  lappend registers [list [$inst getName] $root [centre $inst] $inst]
}
set registers [lsort -index 0 $registers]

set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gated_nets [[$inst findITerm GCLK] getNet] 1
  }
}

proc clock_net {root place} {
  global registers gated_nets
  set best {}
  foreach register $registers {
    lassign $register name register_root register_place inst
    if {$register_root ne $root} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $gated_nets $net]} continue
    set gap [distance $place $register_place]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net $inst]
    }
  }
  if {$best eq ""} {
    error "no ungated register on clock $root"
  }
  return [lrange $best 1 2]
}

# a cluster: a tie cell, the gates with their inputs on it and kept from repair, in a line along the row
set clusters {}

proc place_in_row {inst x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      set site [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
      $inst setPlacementStatus PLACED
      return
    }
  }
  error "no row at [$inst getName]"
}

# The detailed placer keeps cells of no group out of a region, so a cell placed in one joins its group.
proc new_cell {name master_name x y} {
  global block library
  set master [$library findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  place_in_row $inst $x $y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} {
          error "region [$region getName] has no group for $name"
        }
        $group addInst $inst
      }
    }
  }
  return $inst
}

proc create_cluster {x y} {
  global block clusters spare_tie spare_gates
  set index [llength $clusters]
  set prefix [format spare_%02d $index]
  set tie [new_cell ${prefix}_tie $spare_tie $x $y]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [signal_output $tie] connect $tie_net
  $tie setDoNotTouch 1
  foreach {kind master count} $spare_gates {
    for {set i 0} {$i < $count} {incr i} {
      set gate [new_cell ${prefix}_${kind}_$i $master $x $y]
      foreach iterm [signal_inputs $gate] {
        $iterm connect $tie_net
      }
      $gate setDoNotTouch 1
    }
  }
  lappend clusters [dict create prefix $prefix place [list $x $y] tie_net $tie_net clocks {}]
  return $index
}

# the scan enable net of the nearest register that can take one more pin within the tree's fanout
proc enable_net {place} {
  global registers scan_enable_fanout
  set candidates {}
  foreach register $registers {
    lassign $register name root register_place inst
    lappend candidates [list [distance $place $register_place] $inst]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set net [[[lindex $candidate 1] findITerm SE] getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads < $scan_enable_fanout} {
      return $net
    }
  }
  error "no scan enable net with room for a spare flop"
}

# Spare flops stay free of dont_touch, since the tree builder refuses a sink that carries it. They join the scan
# chains of their clock with the other registers, and their data inputs stay tied. Each takes a scan enable net that
# stays within the tree's fanout with it, which the nearest register's net may not.
proc add_flops {index root} {
  global block clusters spare_flop spare_flop_count spare_clocks
  set cluster [lindex $clusters $index]
  lassign [dict get $cluster place] x y
  set kind [expr {$root eq [lindex $spare_clocks 0] ? "flop" : "ring_flop"}]
  lassign [clock_net $root [list $x $y]] clock neighbour
  for {set i 0} {$i < $spare_flop_count} {incr i} {
    set flop [new_cell [dict get $cluster prefix]_${kind}_$i $spare_flop $x $y]
    [$flop findITerm D] connect [dict get $cluster tie_net]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect [enable_net [list $x $y]]
    [$flop findITerm QN] connect [odb::dbNet_create $block [$flop getName]_qn]
  }
  dict lappend cluster clocks $root
  lset clusters $index $cluster
}

# A hexagonal lattice over the core, its rows half a pitch apart in x, puts every point within 16.2 um of a lattice
# point at a 28 um pitch, where a square one leaves 19.8 um. Points move into free rows by up to a quarter pitch, and a
# point is kept where it is the nearest one of some register in reach. Each cluster takes flops on the clock that most
# of its registers use.
set core [$block getCoreArea]
set row_pitch [expr {round($pitch * sqrt(3) / 2)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set points {}
set first_row [expr {-(($centre_y - [$core yMin]) / $row_pitch)}]
set last_row [expr {([$core yMax] - $centre_y) / $row_pitch}]
for {set row $first_row} {$row <= $last_row} {incr row} {
  set y [expr {$centre_y + $row * $row_pitch}]
  set offset [expr {$row % 2 ? $pitch / 2 : 0}]
  set first_column [expr {-(($centre_x + $offset - [$core xMin]) / $pitch)}]
  set last_column [expr {([$core xMax] - $centre_x - $offset) / $pitch}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set place [nearest_free [expr {$centre_x + $offset + $column * $pitch}] $y]
    if {$place ne ""} {
      lappend points $place
    }
  }
}

set owned {}
foreach register $registers {
  lassign $register name root place
  set nearest {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    set gap [distance $place [lindex $points $index]]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $index]
    }
  }
  if {$nearest ne "" && [lindex $nearest 0] <= $reach} {
    dict update owned [lindex $nearest 1] clocks {
      dict incr clocks $root
    }
  }
}
foreach index [lsort -integer [dict keys $owned]] {
  set counts [dict get $owned $index]
  set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  add_flops [create_cluster {*}[lindex $points $index]] $root
}
set lattice_clusters [llength $clusters]

# every register needs flops of its own clock within reach: the nearest cluster in reach takes them, or a new
# cluster stands at the register
set added_flops 0
foreach root $spare_clocks {
  foreach register $registers {
    lassign $register name register_root place
    if {$register_root ne $root} continue
    set covered 0
    set nearest {}
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      set cluster [lindex $clusters $index]
      set gap [distance $place [dict get $cluster place]]
      if {$gap > $reach} continue
      if {$root in [dict get $cluster clocks]} {
        set covered 1
        break
      }
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $index]
      }
    }
    if {$covered} continue
    if {$nearest ne ""} {
      add_flops [lindex $nearest 1] $root
      incr added_flops
      continue
    }
    set spot [nearest_free {*}$place]
    if {$spot eq ""} {
      error "no free place for spare cells near register $name"
    }
    add_flops [create_cluster {*}$spot] $root
  }
}

# The spares go into the placed level's free sites with every other cell held, so that the logic keeps the places it
# has without them. Placed among the logic before legalization, they moved the registers, and with them the trees:
# the spine's registers came 14 ps earlier at FF, and the slices' lag could no longer meet its windows (runs u1 to u3).
set held {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each spare flop joins a scan chain of its clock behind the nearest register of that clock that is not a
# synchronizer's first stage: it takes the scan input of the next register, or the chain's output, and feeds it.
proc scan_successor {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list $bterm $bterm port]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $iterm pin]
    }
  }
  if {$depth < 6} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match {[BIH][UNB]*} [[[$iterm getInst] getMaster] getName]]} continue
      set found [scan_successor [[signal_output [$iterm getInst]] getNet] [expr {$depth + 1}]]
      if {[llength $found] > 0} {
        return [list $iterm {*}[lrange $found 1 2]]
      }
    }
  }
  return {}
}

foreach flop [$block getInsts] {
  if {![regexp {^spare_\d+_(ring_)?flop_\d+$} [$flop getName]]} continue
  set root [clock_root $flop]
  set place [centre $flop]
  set best {}
  foreach register $registers {
    lassign $register name register_root register_place inst
    if {$register_root ne $root || [string match $scan_sync_first_stage $name]} continue
    set gap [distance $place $register_place]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  set previous [lindex $best 1]
  set next [lindex [scan_successor [[$previous findITerm QN] getNet] 0] 1]
  if {$next eq ""} {
    error "[$previous getName] leads to no scan input"
  }
  set link_net [$next getNet]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $link_net
}

# the chain list, traced in the netlist, where no later stage reorders the chains
if {![info exists scan_reorder_after_tree] || !$scan_reorder_after_tree} {
  set list [open $::env(RESULTS_DIR)/scan_chains.txt w]
  foreach bit [concat $scan_core_bits $scan_ring_bits] {
    set root [expr {$bit in $scan_core_bits ? $scan_core_clock : $scan_ring_clock}]
    lassign [scan_successor [[$block findBTerm "scan_in\[$bit\]"] getNet] 0] -> link kind
    set length 0
    set register NULL
    while {$link ne "" && $kind eq "pin"} {
      set register [$link getInst]
      puts $list "$bit $root [$register getName]"
      incr length
      if {$length > [llength $registers] + 1000} {
        error "scan chain $bit loops"
      }
      lassign [scan_successor [[$register findITerm QN] getNet] 0] -> link kind
    }
    if {$link eq "" || [$link getName] ne "scan_out\[$bit\]"} {
      set last [expr {$register eq "NULL" ? "its input" : [$register getName]}]
      error "scan chain $bit ends after $length registers at $last, short of scan_out\[$bit\]"
    }
    puts "spares: chain $bit on $root, $length registers"
  }
  close $list
}

# tie nets are kept from repair once every spare input is on them
foreach cluster $clusters {
  [dict get $cluster tie_net] setDoNotTouch 1
}
global_connect

set kinds {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(.+?)(_\d+)?$} [$inst getName] -> kind]} {
    dict incr kinds $kind
  }
}
puts "spares: [llength $clusters] clusters, $lattice_clusters on the lattice, flops added to $added_flops for reach"
puts "spares: [join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]"

save_stage
