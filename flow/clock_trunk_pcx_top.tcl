source [file join [file dirname [info script]] common.tcl]

load_stage

# core clock trunk
# The core clock leaves the clock mux at the spine centre through a root buffer, splits into a west and an east half
# buffer, and each half buffer drives one column buffer under each pair of facing slices. A column buffer sits on
# the spine's middle line under its pair's clk pins, so the north and the south pin hang on equal wires. The root
# stands halfway between the two half buffers, and each half buffer halfway between its columns, so every slice pin
# is reached through the same four stages and the same wire length, within the pins' own spread along the spine.
# The trunk is placed and fixed ahead of placement, so that it keeps its places. The spine's registers and clock gates
# stay on the mux output, the root of the trunk, and the tree builder grows their tree from there against the trunk's
# delay to the slices and the slices' own insertion delay.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# a buffer of the trunk at a wanted place: its own output net, placed in the row there
proc trunk_buffer {name master x y input_net} {
  global block trunk_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x} continue
    set distance [expr {abs([$box yMin] + [$box dy] / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set site_width [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set width [[$inst getMaster] getWidth]
  set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
  set left [free_place $row $wanted $width $site_width]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend trunk_cells $inst
  return $net
}

# the free place in a row nearest a wanted left edge, clear of the taps and cells placed before
proc free_place {row wanted width site_width} {
  global block
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set other [$inst getBBox]
    if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
    lappend taken [list [$other xMin] [$other xMax]]
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach left [list [expr {$wanted + $step * $site_width}] [expr {$wanted - $step * $site_width}]] {
      set clear 1
      foreach span $taken {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $left
      }
    }
  }
  error "no free place in [$row getName] near $wanted"
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# sinks of the core clock
set mux [$block findInst $clock_mux_cell]
set core_net [[$mux findITerm Y] getNet]
set slice_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
    lappend slice_pins $iterm
  }
}
if {[llength $slice_pins] != 8} {
  error "core clock reaches [llength $slice_pins] slice pins, not 8"
}

# columns: the pairs of facing slice pins, west to east
set columns {}
foreach iterm $slice_pins {
  lassign [iterm_centre $iterm] x y
  set key [expr {round(double($x) / $dbu)}]
  dict lappend columns $key $iterm
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
  error "slice clk pins stand in [llength $column_keys] columns, not 4"
}
set column_x {}
set spine_y {}
foreach key $column_keys {
  set pins [dict get $columns $key]
  lappend column_x [mean [lmap pin $pins { lindex [iterm_centre $pin] 0 }]]
  lappend spine_y {*}[lmap pin $pins { lindex [iterm_centre $pin] 1 }]
}
set spine_y [mean $spine_y]
set half_x [list [mean [lrange $column_x 0 1]] [mean [lrange $column_x 2 3]]]
set root_x [mean $half_x]

# root, halves and columns
set trunk_cells {}
set root_net [trunk_buffer clock_trunk_root $clock_trunk_master $root_x $spine_y $core_net]
set half_nets {}
foreach side {west east} x $half_x {
  lappend half_nets [trunk_buffer clock_trunk_$side $clock_trunk_master $x $spine_y $root_net]
}
foreach key $column_keys x $column_x index {0 1 2 3} {
  set half_net [lindex $half_nets [expr {$index / 2}]]
  set column_net [trunk_buffer clock_trunk_column$index $clock_column_master $x $spine_y $half_net]
  move_sinks [dict get $columns $key] $column_net
}

puts [format "core clock trunk: root %.1f, halves %.1f %.1f, columns %s, spine middle %.1f um" \
  [expr {$root_x / $dbu}] {*}[lmap x $half_x { expr {$x / $dbu} }] \
  [join [lmap x $column_x { format %.1f [expr {$x / $dbu}] }]] [expr {$spine_y / $dbu}]]

# The trunk asks for four times the spacing at the layers' own width. At single spacing the east half net took 17% more
# capacitance from its neighbours than the west one (26.0 against 22.2 fF) and the east slices' clk pins came 5.2 ps
# later at FF; at double spacing it still took 29.0 against 20.7 fF, 16 fF of it from spine wires beside it on M6, and
# the clk pins spread over 14.0 ps at FF (q1). Double width is not in the kit's width tables, and the router drops a
# rule that asks for it.
create_ndr -name clock_trunk -width *1 -spacing *4
foreach inst $trunk_cells {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}

# the trunk is kept from repair and from the tree builder
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

save_stage
