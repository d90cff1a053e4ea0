source [file join [file dirname [info script]] common.tcl]

load_stage
source $::env(ECO_TAPS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_top_level [[[ord::get_db_tech] findLayer M3] getRoutingLevel]

proc tap {name} {
  global eco_taps
  if {![dict exists $eco_taps $name]} {
    error "no tap $name"
  }
  return [dict get $eco_taps $name]
}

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

# the places of a net's driver and loads
proc net_places {net} {
  return [lmap iterm [$net getITerms] { centre [$iterm getInst] }]
}

proc mean_place {places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# the highest routing level of a net's wires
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
# drives only the next scan input of its chain, at most through a hold buffer of the chain. The change routes the
# nets it cuts on M2 and M3 alone, so a spare whose output or tie net runs higher is not taken.
proc free_spare {inst} {
  global eco_top_level
  set prefix [lindex [regexp -inline {^spare_\d+} [$inst getName]] 0]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && ([$iterm isOutputSignal] || ([$iterm isInputSignal] && $pin ni {CLK SE SI}))} {
      if {[top_level [$iterm getNet]] > $eco_top_level} {
        return 0
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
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

# the nearest free spare of a kind to a wanted place
proc take_spare {kind place} {
  global used
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || [dict exists $used [$inst getName]]} continue
    if {![free_spare $inst]} continue
    lassign [centre $inst] x y
    set gap [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  set inst [lindex $best 1]
  dict set used [$inst getName] $kind
  return $inst
}

# connects a spare's pins, keeping the tie and output nets it leaves for rerouting
# Spare gates and tie nets stay dont_touch, freed for the rewiring alone.
proc connect {inst pins} {
  global changed_nets cut_nets
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set cut_nets [$old getName] 1
      set old_kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    dict set changed_nets [$net getName] 1
  }
  $inst setDoNotTouch $inst_kept
}

proc new_net {name} {
  global changed_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set changed_nets $name 1
  return $net
}

set used {}
set changed_nets {}
set cut_nets {}

# taps
set select [find_net [tap errors_select]]
set request [find_net [tap request]]
set write [find_net [tap write]]
set last_taken [find_net [tap last_taken]]
set domain_bit0_n [find_net [tap domain_bit0_n]]
set domain_bit1_n [find_net [tap domain_bit1_n]]
set core_reset [find_net [tap core_reset]]
set write_data [find_net [tap write_data]]
set capture [find_net [tap read_capture]]
lassign [split [tap read_capture_load] /] load_inst load_pin
set capture_load [[$block findInst $load_inst] findITerm $load_pin]
set capture_flop [$capture_load getInst]

# ERRORS bit 3 is held by a spare flop, whose QN is the bit inverted:
# next = core reset ? 0 : (bit & ~(request & write & address == ERRORS & write data bit 3)) | (last taken & domain == 3)
set flop [take_spare flop [mean_place [concat [net_places $select] [net_places $write_data] [net_places $core_reset] \
  [list [centre $capture_flop]]]]]
set bit_n [[$flop findITerm QN] getNet]
dict set cut_nets [$bit_n getName] 1

set next_gate [take_spare aoi21 [mean_place [list [centre $flop] {*}[net_places $core_reset]]]]
set next [new_net eco_error3_next]
connect $flop [list D $next]

set reset_gate [take_spare inv [mean_place [list [centre $next_gate] {*}[net_places $core_reset]]]]
set reset_active [new_net eco_core_reset_active]
connect $reset_gate [list A $core_reset Y $reset_active]

set select_gate [take_spare nand2 [mean_place [list [centre $capture_flop] {*}[net_places $select] {*}[net_places $request]]]]
set select_n [new_net eco_errors_request_n]
connect $select_gate [list A $select B $request Y $select_n]

set write_gate [take_spare nand2 [mean_place [list [centre $flop] {*}[net_places $write] {*}[net_places $write_data]]]]
set write_n [new_net eco_write_data3_n]
connect $write_gate [list A $write B $write_data Y $write_n]

set clear_gate [take_spare nor2 [mean_place [list [centre $flop] [centre $select_gate] [centre $write_gate]]]]
set clear [new_net eco_error3_clear]
connect $clear_gate [list A $select_n B $write_n Y $clear]

set hold_gate [take_spare ao22 [mean_place [list [centre $next_gate] [centre $flop] [centre $clear_gate]]]]
set hold_n [new_net eco_error3_hold_n]
connect $hold_gate [list A1 $clear A2 $clear B1 $bit_n B2 $bit_n Y $hold_n]

set event_gate [take_spare nand2 [mean_place [list [centre $next_gate] {*}[net_places $last_taken]]]]
set event_n [new_net eco_reserved_patch_n]

set domain_gate [take_spare nor2 [mean_place [list [centre $event_gate] {*}[net_places $domain_bit0_n] {*}[net_places $domain_bit1_n]]]]
set domain [new_net eco_reserved_domain]
connect $domain_gate [list A $domain_bit0_n B $domain_bit1_n Y $domain]

# The beat registers stand about 100 um from the register bank, and the NOR2 alone drove that wire at 379 ps of slew
# at SS against 320 (run y6), so the cluster's buffer drives it.
set domain_buffer [take_spare buf [centre $domain_gate]]
set domain_far [new_net eco_reserved_domain_far]
connect $domain_buffer [list A $domain Y $domain_far]
connect $event_gate [list A $domain_far B $last_taken Y $event_n]
connect $next_gate [list A1 $hold_n A2 $event_n B $reset_active Y $next]

# read data bit 3: the captured read data, or the bit while a request addresses ERRORS
# capture next = old capture next | (request & address == ERRORS & bit)
set capture_n_gate [take_spare inv [mean_place [net_places $capture]]]
set capture_n [new_net eco_read_capture3_n]
connect $capture_n_gate [list A $capture Y $capture_n]

set read_gate [take_spare oai21 [mean_place [list [centre $capture_n_gate] [centre $select_gate] [centre $flop] [centre $capture_flop]]]]
set read [new_net eco_read_capture3]
connect $read_gate [list A1 $select_n A2 $bit_n B $capture_n Y $read]
dict set cut_nets [$capture getName] 1
$capture_load disconnect
$capture_load connect $read

# spares used
set report [open $::env(RESULTS_DIR)/spares_used.rpt w]
puts $report "role instance master x y"
foreach {role inst} [list flop $flop next $next_gate reset $reset_gate select $select_gate write $write_gate clear $clear_gate \
  hold $hold_gate event $event_gate domain $domain_gate domain_buffer $domain_buffer capture_inverse $capture_n_gate \
  read $read_gate] {
  lassign [centre $inst] x y
  puts $report [format "%s %s %s %.3f %.3f" $role [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}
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

# Nets that lost a pin lose their wires and are routed anew. Nets that only gained a pin keep their wires, and the
# router adds the branch.
foreach name [dict keys $cut_nets] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_list [open $::env(ECO_ROUTE_NETS) w]
foreach name [lsort [dict keys [dict merge $changed_nets $cut_nets]]] {
  puts $route_list $name
}
close $route_list
puts "spare change: [dict size $cut_nets] nets routed anew: [lsort [dict keys $cut_nets]]"
puts "spare change: [dict size $changed_nets] nets with new pins: [lsort [dict keys $changed_nets]]"

save_stage
