source [file join [file dirname [info script]] common.tcl]

load_stage

# clock entry cells
# Each clock port drives one buffer that stands at its pin, so that the level's timing views see a gate's input at
# the pin and the wire behind it lies inside their arcs. Where no row reaches the pin, a short patch of rows is made
# for it, with end caps at both ends of each row.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]

set levels {}
foreach row [$block getRows] {
  dict set levels [[$row getBBox] yMin] [$row getOrient]
}

proc entry_rows {port box} {
  global block dbu site site_width row_height tap tap_width levels
  lassign [lmap value $box {expr {round($value * $dbu)}}] x_min y_min x_max y_max
  set x_begin [expr {(($x_min + $site_width - 1) / $site_width) * $site_width}]
  set x_end [expr {($x_max / $site_width) * $site_width}]
  set sites [expr {($x_end - $x_begin) / $site_width}]
  set rows 0
  foreach y [lsort -integer [dict keys $levels]] {
    if {$y < $y_min || $y + $row_height > $y_max} continue
    set orient [dict get $levels $y]
    set index [expr {$y / $row_height}]
    odb::dbRow_create $block "ENTRY_ROW_${port}_$index" $site $x_begin $y $orient HORIZONTAL $sites $site_width
    set caps [list [list $x_begin $orient] [list [expr {$x_end - $tap_width}] [expr {$orient eq "MX" ? "R180" : "MY"}]]]
    foreach cap $caps side {west east} {
      lassign $cap x cap_orient
      set cell [odb::dbInst_create $block $tap "ENTRY_TAP_${port}_${index}_$side"]
      $cell setOrient $cap_orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
    }
    incr rows
  }
  if {$rows == 0} {
    error "no row level fits the entry rows of $port in $box"
  }

  # hard blockages step round the patch, which the detailed placer would otherwise reject
  set patch [list $x_begin $y_min $x_end $y_max]
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    set outer [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    if {[$blockage isSoft] || [$other xMax] <= $x_begin || [$other xMin] >= $x_end ||
        [$other yMax] <= $y_min || [$other yMin] >= $y_max} continue
    odb::dbBlockage_destroy $blockage
    lassign $outer left bottom right top
    set pieces [list [list $left $bottom $x_begin $top] [list $x_end $bottom $right $top] \
      [list [expr {max($left, $x_begin)}] $bottom [expr {min($right, $x_end)}] $y_min] \
      [list [expr {max($left, $x_begin)}] $y_max [expr {min($right, $x_end)}] $top]]
    foreach piece $pieces {
      lassign $piece piece_left piece_bottom piece_right piece_top
      if {$piece_right > $piece_left && $piece_top > $piece_bottom} {
        odb::dbBlockage_create $block {*}$piece
      }
    }
  }
  puts "entry rows of $port: $rows rows of [expr {$sites * $site_width / double($dbu)}] um"
}

# the free place in a row nearest a wanted left edge, clear of the cells placed so far
proc free_place {row wanted width} {
  global block site_width
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set other [$inst getBBox]
    if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
    lappend taken [list [$other xMin] [$other xMax]]
  }
  set origin [$box xMin]
  set wanted [expr {$origin + max(0, min([$box xMax] - $width - $origin, round(double($wanted - $origin) / $site_width) * $site_width))}]
  for {set step 0} {$step < [$row getSiteCount]} {incr step} {
    foreach left [list [expr {$wanted + $step * $site_width}] [expr {$wanted - $step * $site_width}]] {
      if {$left < $origin || $left + $width > [$box xMax]} continue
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
  return ""
}

foreach {port box} $clock_entry_rows {
  entry_rows $port $box
}

set master [[ord::get_db] findMaster $clock_entry_master]
set width [$master getWidth]
foreach port $clock_entry_ports {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # rows by distance from the pin to the cell's middle, the nearest with room
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {max([$box xMin] + $width / 2, min([$box xMax] - $width / 2, $pin_x))}]
    set y [expr {[$box yMin] + $row_height / 2}]
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $row]
  }
  set placed 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance row
    if {$distance > $clock_entry_reach * $dbu} break
    set left [free_place $row [expr {$pin_x - $width / 2}] $width]
    if {$left eq ""} continue
    set inst [odb::dbInst_create $block $master clock_entry_$port]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set placed 1
    break
  }
  if {!$placed} {
    error "no row with room within $clock_entry_reach um of the $port pin"
  }

  # the port's loads move behind the entry cell
  set port_net [$bterm getNet]
  set net [odb::dbNet_create $block clock_entry_${port}_net]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1

  # an entry cell that lands in a fence joins its group
  set cell_box [$inst getBBox]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[$cell_box xMin] >= [$boundary xMin] && [$cell_box xMax] <= [$boundary xMax] &&
          [$cell_box yMin] >= [$boundary yMin] && [$cell_box yMax] <= [$boundary yMax]} {
        [$block findGroup [$region getName]] addInst $inst
      }
    }
  }

  set input [[$inst findITerm A] getBBox]
  set reach [expr {(abs(([$input xMin] + [$input xMax]) / 2 - $pin_x) + abs(([$input yMin] + [$input yMax]) / 2 - $pin_y)) / double($dbu)}]
  puts [format "clock entry of %s: %s at (%.3f, %.3f), %.1f um from the pin" $port $clock_entry_master \
    [expr {$left / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}] $reach]
}

save_stage
