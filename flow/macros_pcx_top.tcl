source [file join [file dirname [info script]] common.tcl]

load_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# die from the slice: two rows around the spine, margins at the engine edges, 3:1
set height [expr {2 * $slice_height + $spine_height + 2 * $slice_margin}]
if {abs($height - $die_height) > 0.1 || abs(3 * $height - $die_width) > 0.3} {
  error "a $slice_width x $slice_height um slice needs a [expr {3 * $height}] x $height um die, settings give $die_width x $die_height"
}

# rows of four slices; a step of 0.144 um keeps the slices' M3 and M5 pins on the die's tracks
set row_width [expr {4 * $slice_width + 3 * $slice_channel}]
set end_zone [expr {($die_width - $row_width) / 2}]
set track_step 0.144
set north_y [expr {floor(($die_height - $slice_margin - $slice_height) / 0.048) * 0.048}]

# a mirrored slice's M4 pins land on the die's tracks only with its origin half an M4 pitch off them
set south_y [expr {0.024 + round(($slice_margin - 0.024) / 0.048) * 0.048}]

set slices {}
foreach row $slice_rows y [list $north_y $south_y] orientation {R0 MX} {
  set column 0
  foreach name $row {
    set x [expr {round(($end_zone + $column * ($slice_width + $slice_channel)) / $track_step) * $track_step}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lappend slices $inst
    incr column
  }
}
check_macro_placement $slices

# spine and end zones hold the top's logic; margins and channels stay plain
set spine_bottom [expr {$south_y + $slice_height + $macro_halo_y}]
set spine_top [expr {$north_y - $macro_halo_y}]
set spine_third [expr {($spine_top - $spine_bottom) / 3}]
set west_end [expr {$end_zone - $macro_halo_x}]
set east_end [expr {$die_width - $end_zone + $macro_halo_x}]
foreach row $slice_rows {
  set previous ""
  foreach name $row {
    set box [[$block findInst $name] getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x_min y_min x_max y_max
    if {$y_min > $die_height / 2} {
      create_blockage -region [list $x_min $y_max $x_max $die_height]
    } else {
      create_blockage -region [list $x_min 0 $x_max $y_min]
    }
    if {$previous ne ""} {
      create_blockage -region [list $previous $y_min $x_min $y_max]
    }
    set previous $x_max
  }
}

# regions: sequencer and clock mux at the spine centre, station d beside slice d, ring station east
proc region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name: no cell matches $patterns"
  }
  puts "region $name: $members cells in $box"
}

set middle [expr {$die_width / 2}]
set centre_width [expr {$slice_width + $slice_channel}]
region sequencer [list [expr {$middle - $centre_width}] [expr {$spine_bottom + $spine_third}] \
  [expr {$middle + $centre_width}] [expr {$spine_top - $spine_third}]] [concat $sequencer_cells u_clock_mux.*]
foreach row $slice_rows band [list [list [expr {$spine_top - $spine_third}] $spine_top] [list $spine_bottom [expr {$spine_bottom + $spine_third}]]] {
  foreach name $row {
    set destination [string range $name end end]
    set box [[$block findInst $name] getBBox]
    region station$destination [list [expr {[$box xMin] / double($dbu)}] [lindex $band 0] \
      [expr {[$box xMax] / double($dbu)}] [lindex $band 1]] [list $station_prefix$destination.*]
  }
}
region ring_station [list $east_end 0 $die_width $die_height] $ring_station_cells

save_stage
