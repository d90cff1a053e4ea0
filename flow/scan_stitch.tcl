source [file join [file dirname [info script]] common.tcl]

load_stage

set block [ord::get_db_block]

# the second stage of a synchronizer, behind at most four buffers or inverters
proc sync_partner {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set hop 0} {$hop < 5 && $net ne "NULL"} {incr hop} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match SDF* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[llength [signal_inputs $load]] == 1} {
        set next [[signal_output $load] getNet]
      }
    }
    set net $next
  }
  error "synchronizer first stage [$flop getName] feeds no second stage"
}

# a register's place as distance along a scan port edge and distance away from it
proc place_from_edge {edge inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    bottom { return [list $x $y] }
    top    { return [list $x [expr {[$die yMax] - $y}]] }
    left   { return [list $y $x] }
    right  { return [list $y [expr {[$die xMax] - $x}]] }
  }
}

# orders units away from the ports along one half of their strip and back along the other, band by band,
# so that each register's scan input is a short hop from the one before and the chain ends by its ports
proc serpentine {units} {
  global scan_band_height
  set band [expr {round($scan_band_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set by_along [lsort -integer -index 0 $units]
  set half [expr {[llength $by_along] / 2}]
  set order {}
  foreach side [list [lrange $by_along 0 [expr {$half - 1}]] [lrange $by_along $half end]] direction {increasing decreasing} {
    set bands {}
    foreach unit $side {
      dict lappend bands [expr {[lindex $unit 1] / $band}] $unit
    }
    set flip 0
    foreach row [lsort -integer -$direction [dict keys $bands]] {
      lappend order {*}[lsort -integer -[expr {$flip ? "decreasing" : "increasing"}] -index 0 [dict get $bands $row]]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# cuts units into strips of equal register count along the ports' edge
proc strips {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set strips {}
  set strip {}
  set filled 0
  set index 1
  foreach unit [lsort -integer -index 0 $units] {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$index < $count && $filled * $count >= $total * $index} {
      lappend strips $strip
      set strip {}
      incr index
    }
  }
  lappend strips $strip
  return $strips
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# moves a scan output from its tie cell to the chain's last register
proc drive_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || $old eq $net} return
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$old getBTerms]] > 0} return
  foreach iterm [$old getITerms] {
    set cell [$iterm getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
    }
  }
  odb::dbNet_destroy $old
}

# the edge that holds a port
proc port_edge {name} {
  global block
  set die [$block getDieArea]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {[$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" :
    [$box xMin] <= [$die xMin] ? "left" : "right"}]
}

# registers by clock domain, synchronizer stages kept in pairs
set first_stages {}
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match $scan_sync_first_stage [$inst getName]]} {
    set partner [sync_partner $inst]
    dict set first_stages $inst $partner
    dict set second_stages $partner $inst
  }
}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[dict exists $second_stages $inst]} continue
  set registers [list $inst]
  if {[dict exists $first_stages $inst]} {
    set partner [dict get $first_stages $inst]
    if {[clock_root $partner] ne [clock_root $inst]} {
      error "synchronizer [$inst getName] has its stages on two clocks"
    }
    lappend registers $partner
  }
  dict lappend domains [clock_root $inst] $registers
}
foreach root [dict keys $domains] {
  puts "scan stitch: [llength [dict get $domains $root]] units on clock $root"
}

# chains
# A clock's registers are shared among its chains by the edges that hold the chains' ports, and the chains of one
# edge take equal strips along it. With two edges, the registers are ranked by how much nearer they lie to the first
# edge than to the second, and each edge takes its chains' share from its end of that ranking, so that every chain
# has the same length; by nearest edge alone the top's west chains had 723 registers and its east ones 657. With
# another count of edges, each register goes to the nearest one.
proc edge_chains {root units bits} {
  set edges [dict create]
  foreach bit $bits {
    dict lappend edges [port_edge "scan_in\[$bit\]"] $bit
  }
  set shares [dict create]
  if {[dict size $edges] == 2} {
    lassign [dict keys $edges] first second
    set ranked {}
    set total 0
    foreach registers $units {
      set near [place_from_edge $first [lindex $registers 0]]
      set far [place_from_edge $second [lindex $registers 0]]
      lappend ranked [list [expr {[lindex $near 1] - [lindex $far 1]}] $near $far $registers]
      incr total [llength $registers]
    }
    set wanted [expr {round(double($total) * [llength [dict get $edges $first]] / [llength $bits])}]
    set taken 0
    foreach entry [lsort -integer -index 0 $ranked] {
      lassign $entry gap near far registers
      if {$taken < $wanted} {
        dict lappend shares $first [list {*}$near $registers]
        incr taken [llength $registers]
      } else {
        dict lappend shares $second [list {*}$far $registers]
      }
    }
  } else {
    foreach registers $units {
      set best ""
      foreach edge [dict keys $edges] {
        set place [place_from_edge $edge [lindex $registers 0]]
        if {$best eq "" || [lindex $place 1] < [lindex $best 1 1]} {
          set best [list $edge $place]
        }
      }
      lassign $best edge place
      dict lappend shares $edge [list {*}$place $registers]
    }
  }
  set plan {}
  dict for {edge edge_bits} $edges {
    if {![dict exists $shares $edge]} {
      error "no register of clock $root is nearest the $edge edge of chains $edge_bits"
    }
    foreach strip [strips [dict get $shares $edge] [llength $edge_bits]] bit $edge_bits {
      lappend plan $bit $root [serpentine $strip]
    }
  }
  return $plan
}

set plan {}
dict for {root units} $domains {
  if {$root eq $scan_ring_clock} {
    lappend plan {*}[edge_chains $root $units $scan_ring_bits]
  } elseif {$root eq $scan_core_clock} {
    lappend plan {*}[edge_chains $root $units $scan_core_bits]
  } else {
    error "registers on clock $root belong to no chain"
  }
}

# A level whose chains are reordered after its clock tree takes its chain list from that stage alone: a rerun of this
# stage that leaves the layout as it was, and so reruns no later stage, would otherwise leave the stitched order in
# the list beside a netlist in the reordered one, which failed the top's scan shift once.
set chain_list scan_chains.txt
if {[info exists scan_reorder_after_tree] && $scan_reorder_after_tree} {
  set chain_list scan_chains_stitched.txt
}
set report [open $::env(RESULTS_DIR)/$chain_list w]
foreach {bit root units} $plan {
  set previous [port_net "scan_in\[$bit\]"]
  set length 0
  foreach unit $units {
    foreach register [lindex $unit 2] {
      [$register findITerm SI] connect $previous
      set previous [[$register findITerm QN] getNet]
      puts $report "$bit $root [$register getName]"
      incr length
    }
  }
  drive_port "scan_out\[$bit\]" $previous
  puts "scan stitch: chain $bit on $root, $length registers"
}
close $report

save_stage
