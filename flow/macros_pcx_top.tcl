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

# spine and end zones hold the top's logic, channels stay plain, and the margins take only the rows of fixed port
# buffers and taps that the next stages add, which a hard blockage would make illegal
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
      create_blockage -soft -region [list $x_min $y_max $x_max $die_height]
    } else {
      create_blockage -soft -region [list $x_min 0 $x_max $y_min]
    }
    if {$previous ne ""} {
      create_blockage -region [list $previous $y_min $x_min $y_max]
    }
    set previous $x_max
  }
}

# the core clock root sits at the spine centre, where the trunk along the spine starts
set middle [expr {$die_width / 2}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set mux [$block findInst $clock_mux_cell]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $spine_middle * $dbu && $spine_middle * $dbu < [$box yMax]} {
    set site_width [[$row getSite] getWidth]
    $mux setOrient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
    $mux setLocation [expr {round($middle * $dbu / $site_width) * $site_width}] [$box yMin]
    $mux setPlacementStatus FIRM
    break
  }
}

# combinational cells that feed a set of registers, back to other registers, ports and blocks, clocks aside
proc fan_in_cone {registers} {
  set cone {}
  set frontier $registers
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
        foreach driver [[$iterm getNet] getITerms] {
          set cell [$driver getInst]
          set master [$cell getMaster]
          if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $cone $cell]} continue
          dict set cone $cell 1
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return [dict keys $cone]
}

# buffers and inverters that a set of registers drives, as synthesis puts an inverter behind every QN
proc output_repeaters {registers} {
  set repeaters {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [string match {[BI][UN][FV]*} [[$cell getMaster] getName]]} {
          lappend repeaters $cell
        }
      }
    }
  }
  return $repeaters
}

# regions: sequencer in the middle third of the spine, ring station east. The crossbar stations are left to the
# placer, which gathers them at the spine centre: fenced beside their slices, each source bit ran 620 um to its
# farthest station in one cycle and missed by 300 ps.
set centre_width [expr {$slice_width + $slice_channel}]
set regions [list sequencer [list [expr {$middle - $centre_width}] [expr {$spine_bottom + $spine_third}] \
  [expr {$middle + $centre_width}] [expr {$spine_top - $spine_third}]] $sequencer_cells]
lappend regions ring_station [list $east_end 0 $die_width $die_height] $ring_station_cells

# each region takes its registers by name, the logic that only they read and the inverters behind them
set members {}
set owners {}
foreach {name box patterns} $regions {
  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    error "region $name: no cell matches $patterns"
  }
  dict set members $name $registers
  foreach cell [concat [fan_in_cone $registers] [output_repeaters $registers]] {
    dict lappend owners $cell $name
  }
}
dict for {cell names} $owners {
  if {[llength [lsort -unique $names]] == 1 && [lsearch -exact [dict get $members [lindex $names 0]] $cell] < 0} {
    dict lappend members [lindex $names 0] $cell
  }
}
foreach {name box patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  puts "region $name: [llength [dict get $members $name]] cells in $box"
}

save_stage
