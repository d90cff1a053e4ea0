source [file join [file dirname [info script]] common.tcl]

# Release 1.4.2's change on release 1.4.1's changed slice. The pins that scripts/credit_taps.py names move to the
# accepted credit or to its inverse, which the nearest free spare inverter makes. Every wire stays: the stubs of the
# moved pins are cut from the DEF afterwards, and only the new connections are routed.
load_stage
source $::env(CREDIT_TAPS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set top_level [[[ord::get_db_tech] findLayer M3] getRoutingLevel]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc top_level {net} {
  set level 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  return $level
}

# A spare is free while every input sits on its cluster's tie net and its output drives nothing; a flop's output
# drives only the next scan input of its chain, at most through a hold buffer of the chain. The stub of the tie net
# is cut, so a spare whose nets run above M3 is not taken.
proc free_spare {inst} {
  global top_level
  set prefix [lindex [regexp -inline {^spare_\d+} [$inst getName]] 0]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && ([$iterm isOutputSignal] || ([$iterm isInputSignal] && $pin ni {CLK SE SI}))} {
      if {[top_level [$iterm getNet]] > $top_level} {
        return 0
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$pin in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "${prefix}_tie_net"} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI" && ![string match hold* [[$load getInst] getName]]} {
          return 0
        }
      }
    }
  }
  return 1
}

proc nearest_spare {kind place} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || ![free_spare $inst]} continue
    lassign [centre $inst] x y
    set gap [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  return [lindex $best 1]
}

set changes {}
proc move_pin {iterm net} {
  global changes
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    lappend changes [list cut [$old getName] [$inst getName] $pin]
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  lappend changes [list branch [$net getName] [$inst getName] $pin]
}

# the inverse of the accepted credit, from the spare inverter nearest its loads
set accepted [find_net [dict get $credit_taps accepted]]
set loads_n {}
foreach {gate pin old polarity} $credit_moves {
  if {$polarity eq "accepted_n"} {
    lappend loads_n [centre [$block findInst $gate]]
  }
}
set x 0
set y 0
foreach place $loads_n {
  set x [expr {$x + [lindex $place 0] / double([llength $loads_n])}]
  set y [expr {$y + [lindex $place 1] / double([llength $loads_n])}]
}
set inverter [nearest_spare inv [list $x $y]]
set accepted_n [odb::dbNet_create $block [dict get $credit_taps accepted_n]]
move_pin [$inverter findITerm A] $accepted
[$inverter findITerm Y] connect $accepted_n
lappend changes [list new [$accepted_n getName] [$inverter getName] Y]

# the moved pins
foreach {gate pin old polarity} $credit_moves {
  set iterm [[$block findInst $gate] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "$gate/$pin is not on $old"
  }
  move_pin $iterm [expr {$polarity eq "accepted" ? $accepted : $accepted_n}]
}

# the changes, the spare used and the spares left
set list [open $::env(CREDIT_CHANGES) w]
foreach change $changes {
  puts $list [join $change " "]
}
close $list

set report [open $::env(RESULTS_DIR)/spares_used.rpt w]
lassign [centre $inverter] x y
puts $report "role instance master x y"
puts $report [format "accepted_inverse %s %s %.3f %.3f" [$inverter getName] [[$inverter getMaster] getName] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
foreach kind {inv nand2 nor2 aoi21 oai21 ao22 buf hold flop ring_flop} {
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] && [free_spare $inst]} {
      incr left
    }
  }
  puts $report "left $kind $left"
}
close $report
puts [exec cat $::env(RESULTS_DIR)/spares_used.rpt]
puts [exec cat $::env(CREDIT_CHANGES)]

save_stage
