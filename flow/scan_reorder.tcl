# Each chain is reordered by clock leaf once the tree is built, keeping its registers, clock, ports and synchronizer
# pairs. Two registers on one leaf buffer share their whole clock path, so the derates cancel and a hop between them
# meets hold at FF without a buffer. A hop between leaves keeps only the path above their common branch, and one in
# four of those needed hold buffers.

set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

proc clock_leaf {register} {
  set net [[$register findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc register_place {register} {
  set box [$register getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

proc nearest_unit {point members places} {
  set best {}
  foreach i $members {
    set distance [distance $point [dict get $places $i]]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $i]
    }
  }
  return [lindex $best 1]
}

# hops between two leaves, and their length in microns
proc hop_summary {units} {
  set registers [concat {*}$units]
  set across 0
  set length 0
  foreach from [lrange $registers 0 end-1] to [lrange $registers 1 end] {
    if {[clock_leaf $from] ne [clock_leaf $to]} {
      incr across
    }
    lassign [register_place $from] x0 y0
    lassign [register_place $to] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list $across [expr {round(double($length) / $dbu)}]]
}

# the scan input that a net reaches, through buffers and inverters that repair put in after the stitch
proc next_scan_input {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        return $iterm
      }
    }
    foreach iterm [[lindex $nets $i] getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {[BIH][UNB]*} [[$cell getMaster] getName]]} continue
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return NULL
}

# chains as stitched, read from the netlist, so that the stage can run again on its own input
set chains {}
set roots {}
set ends {}
foreach bit [concat $scan_core_bits $scan_ring_bits] {
  dict set roots $bit [expr {$bit in $scan_core_bits ? $scan_core_clock : $scan_ring_clock}]
  set scan_input [next_scan_input [[$block findBTerm "scan_in\[$bit\]"] getNet]]
  if {$scan_input eq "NULL"} {
    error "scan_in\[$bit\] reaches no scan flop"
  }
  set head [$scan_input getNet]
  set registers {}
  while {$scan_input ne "NULL"} {
    set register [$scan_input getInst]
    if {$register in $registers} {
      error "scan chain $bit loops at [$register getName]"
    }
    lappend registers $register
    set last_net [[$register findITerm QN] getNet]
    set scan_input [next_scan_input $last_net]
  }
  dict set chains $bit $registers

  # scan output, straight from the last register or through its port buffer
  set tail [$block findBTerm "scan_out\[$bit\]"]
  while {[$tail getNet] ne $last_net} {
    set driver NULL
    set loads [llength [[$tail getNet] getBTerms]]
    foreach iterm [[$tail getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || $loads != 1} {
      error "scan chain $bit: scan_out\[$bit\] is not driven from [[lindex $registers end] getName]"
    }
    set tail [$driver findITerm A]
  }
  dict set ends $bit [list $head $tail]
}

set new_order {}
dict for {bit registers} $chains {
  lassign [dict get $ends $bit] head tail

  # units in stitched order, a synchronizer's two stages together
  set units {}
  for {set i 0} {$i < [llength $registers]} {incr i} {
    set register [lindex $registers $i]
    if {[string match $scan_sync_first_stage [$register getName]]} {
      if {$i + 1 == [llength $registers]} {
        error "scan chain $bit ends on the synchronizer first stage [$register getName]"
      }
      incr i
      lappend units [list $register [lindex $registers $i]]
    } else {
      lappend units [list $register]
    }
  }

  # units by leaf, the chain's first and last unit apart, so that both ends stay at the ports
  set places {}
  set groups {}
  set last [expr {[llength $units] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    dict set places $i [register_place [lindex $units $i 0]]
    if {$i == 0 || $i == $last} continue
    dict lappend groups [clock_leaf [lindex $units $i 0]] $i
  }

  # from the scan input, each time into the leaf with the nearest unit, and within it to the nearest unit
  set sequence [list 0]
  set point [dict get $places 0]
  while {[dict size $groups] > 0} {
    set best {}
    dict for {leaf members} $groups {
      foreach i $members {
        set distance [distance $point [dict get $places $i]]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
    set pending [dict get $groups [lindex $best 1]]
    dict unset groups [lindex $best 1]
    while {[llength $pending] > 0} {
      set nearest [nearest_unit $point $pending $places]
      lappend sequence $nearest
      set point [dict get $places $nearest]
      set pending [lsearch -all -inline -not -exact $pending $nearest]
    }
  }
  if {$last > 0} {
    lappend sequence $last
  }
  set ordered [lmap i $sequence { lindex $units $i }]

  lassign [hop_summary $units] across_before length_before
  lassign [hop_summary $ordered] across_after length_after
  puts "scan reorder: chain $bit, [llength $registers] registers,\
    hops across leaves $across_before to $across_after, hop length $length_before to $length_after um"

  # stitch again
  set previous $head
  foreach register [concat {*}$ordered] {
    set scan_input [$register findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$register findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  dict set new_order $bit [concat {*}$ordered]
}

set handle [open $chain_file w]
dict for {bit registers} $new_order {
  foreach register $registers {
    puts $handle "$bit [dict get $roots $bit] [$register getName]"
  }
}
close $handle
