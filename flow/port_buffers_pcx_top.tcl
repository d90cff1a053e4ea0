source [file join [file dirname [info script]] common.tcl]

load_stage

# engine port buffers
# Every engine port gets a buffer of its own in the margin rows of its slice, as close to the port's column as the
# rows allow. Slices listed in engine_hold_slices take slower buffers on their inputs, where a clock that reaches them
# late would cost hold: a hold buffer on the hull data and tag, which have over 100 ps of setup slack, and an RVT
# buffer on the valid and credit inputs, whose larger loads make a hold buffer too slow at SS. Buffers and nets are
# kept from repair, which would otherwise resize a buffer over its neighbour or hang cells on the nets that can only
# stand outside the margin.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_width [tcl::mathfunc::max {*}[lmap name [concat $engine_buffer_master [dict values $engine_hold_buffers]] {
  [[ord::get_db] findMaster $name] getWidth
}]]

# free stretches of each slice's margin rows, between its taps
set stretches {}
foreach row [$block getRows] {
  if {![regexp {^MARGIN_ROW_(u_slice[0-9]+)_} [$row getName] -> slice]} continue
  set box [$row getBBox]
  dict set stretches $slice [$box yMin] [list [list [$box xMin] [$box xMax]]]
  dict set orients [$box yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {![regexp {^MARGIN_TAP_(u_slice[0-9]+)_} [$inst getName] -> slice]} continue
  set box [$inst getBBox]
  set y [$box yMin]
  set pieces {}
  foreach piece [dict get $stretches $slice $y] {
    lassign $piece begin end
    if {[$box xMax] <= $begin || [$box xMin] >= $end} {
      lappend pieces $piece
      continue
    }
    if {[$box xMin] > $begin} { lappend pieces [list $begin [$box xMin]] }
    if {[$box xMax] < $end} { lappend pieces [list [$box xMax] $end] }
  }
  dict set stretches $slice $y $pieces
}

# the slice whose engine pins a port's net reaches
proc engine_slice {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# a free place for one buffer: nearest the wanted x over every row of the slice's margin, a site apart from the last
proc take_place {slice wanted} {
  global stretches buffer_width site_width
  set best {}
  dict for {y pieces} [dict get $stretches $slice] {
    foreach piece $pieces {
      lassign $piece begin end
      set x [expr {max($begin, round(double($wanted - $buffer_width / 2) / $site_width) * $site_width)}]
      if {$x + $buffer_width > $end} {
        set x [expr {$end - $buffer_width}]
      }
      if {$x < $begin} continue
      set cost [expr {abs($x + $buffer_width / 2 - $wanted)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $begin $end]
      }
    }
  }
  if {$best eq ""} {
    error "no room left in the margin of $slice"
  }
  lassign $best cost x y begin end
  set pieces {}
  foreach piece [dict get $stretches $slice $y] {
    if {$piece ne [list $begin $end]} {
      lappend pieces $piece
      continue
    }
    if {$x - $site_width > $begin} { lappend pieces [list $begin [expr {$x - $site_width}]] }
    if {$x + $buffer_width + $site_width < $end} { lappend pieces [list [expr {$x + $buffer_width + $site_width}] $end] }
  }
  dict set stretches $slice $y $pieces
  return [list $x $y]
}

# ports in order along each edge, so that neighbours share the rows evenly
set ports {}
foreach pattern $engine_ports {
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ports [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}

# the flow keeps repair off the hold buffers, which serve here by name
unset_dont_use [get_lib_cells [lmap {pattern cell} $engine_hold_buffers { string cat */ $cell }]]

set buffered 0
foreach entry [lsort -integer -index 1 $ports] {
  lassign $entry bterm wanted
  set name [$bterm getName]
  set net [$bterm getNet]
  set slice [engine_slice $net]
  if {$slice eq ""} {
    error "engine port $name reaches no slice"
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set master $engine_buffer_master
    if {$slice in $engine_hold_slices} {
      foreach {pattern cell} $engine_hold_buffers {
        if {[string match $pattern $name]} {
          set master $cell
          break
        }
      }
    }
    set buffer [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
      -buffer_name engine_buffer_$buffered -net_name engine_net_$buffered]
  } else {
    set buffer [insert_buffer -buffer_cell $engine_buffer_master -load_pins [get_ports $name] \
      -buffer_name engine_buffer_$buffered -net_name engine_net_$buffered]
  }
  set inst [$block findInst [get_full_name $buffer]]
  lassign [take_place $slice $wanted] x y
  $inst setOrient [dict get $orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr buffered
}
puts "engine port buffers: $buffered"

# fences keep every other cell out of the margin rows, where legalization would otherwise drop repair buffers
foreach slice [dict keys $stretches] {
  set boxes {}
  foreach row [$block getRows] {
    if {[string match "MARGIN_ROW_${slice}_*" [$row getName]]} {
      lappend boxes [$row getBBox]
    }
  }
  set region [odb::dbRegion_create $block margin_$slice]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set group [odb::dbGroup_create $region margin_$slice]
  foreach inst [$block getInsts] {
    if {[string match engine_buffer_* [$inst getName]] || [string match "MARGIN_TAP_${slice}_*" [$inst getName]]} {
      if {[string match MARGIN_TAP_* [$inst getName]] || [engine_slice [[$inst findITerm Y] getNet]] eq $slice
          || [engine_slice [[$inst findITerm A] getNet]] eq $slice} {
        $group addInst $inst
      }
    }
  }
}

save_stage
