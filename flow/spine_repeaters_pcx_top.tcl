source [file join [file dirname [info script]] common.tcl]

load_stage

# spine repeaters
# Every spine wire longer than the least planned length gets a chain of repeaters from its slice pin toward the die
# centre, where the crossbar stations and the sequencer's grant logic stand. The first repeater sits at the pin, just
# outside the halo, and the next ones follow at the planned distance along the wire's path: into the spine, along it
# to the centre column, then to the spine's middle line. The chain is placed and held before global placement,
# because the placer's own repair and placement's repair price every wire at the platform's mean wire values
# (32.3 ohm/um), 1.6 times the M4 value and 2.7 times the M6 value, and would repeat them every 100 um.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $spine_repeater_master]
set width [$master getWidth]

set north_box [[$block findInst [lindex $slice_rows 0 0]] getBBox]
set south_box [[$block findInst [lindex $slice_rows 1 0]] getBBox]
set spine_bottom [$south_box yMax]
set spine_top [$north_box yMin]
set centre_x [expr {[[$block getDieArea] dx] / 2}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
set lane [expr {round($spine_lane * $dbu)}]
set step [expr {round($spine_repeater_distance * $dbu)}]
set shortest [expr {round($spine_repeater_min_length * $dbu)}]

# rows of the spine, and the cells placed in each so far
set rows {}
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} continue
  lappend rows $row
  dict set taken [$box yMin] {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict for {y spans} $taken {
    if {[$box yMax] <= $y || [$box yMin] >= $y + [$master getHeight]} continue
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# the free site nearest a wanted place, searched row by row outward from the wanted one
proc take_place {x y} {
  global rows taken width dbu
  set search [lsort -real -index 0 [lmap row $rows {
    list [expr {abs([[$row getBBox] yMin] + [[$row getBBox] dy] / 2 - $y)}] $row
  }]]
  foreach pair [lrange $search 0 59] {
    set row [lindex $pair 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set wanted [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    set spans [dict get $taken [$box yMin]]
    for {set offset 0} {$offset < 40} {incr offset} {
      foreach left [list [expr {$wanted + $offset * $site_width}] [expr {$wanted - $offset * $site_width}]] {
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set clear 1
        foreach span $spans {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          dict lappend taken [$box yMin] [list $left [expr {$left + $width}]]
          return [list $left [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  error "no free place in the spine near [expr {$x / $dbu}] [expr {$y / $dbu}]"
}

# the point a given length along the path from a pin: into the spine to its lane, along it, then to the middle
proc along_path {x y distance} {
  global lane centre_x centre_y spine_top
  set into [expr {$y > $centre_y ? -1 : 1}]
  set lane_y [expr {$y + $into * $lane}]
  if {$distance <= $lane} {
    return [list $x [expr {$y + $into * $distance}]]
  }
  set distance [expr {$distance - $lane}]
  set run [expr {abs($centre_x - $x)}]
  if {$distance <= $run} {
    return [list [expr {$x + ($centre_x > $x ? $distance : -$distance)}] $lane_y]
  }
  set distance [expr {min($distance - $run, abs($centre_y - $lane_y))}]
  return [list $centre_x [expr {$lane_y + $into * $distance}]]
}

proc add_repeater {index place} {
  global block master
  set inst [odb::dbInst_create $block $master spine_repeater_$index]
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

set count 0
set wires 0
set planned {}
foreach name [concat {*}$slice_rows] {
  set slice [$block findInst $name]
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp $spine_wire_pins $pin] || $net eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$length <= $shortest} continue
    set repeaters [expr {int(ceil(double($length) / $step))}]
    incr wires
    dict incr planned [lindex [regexp -inline $spine_wire_pins $pin] 1] $repeaters

    # An output's chain takes over every load of the net in turn, an input's chain grows from the pin toward the
    # net's driver. The nets that the chain makes or takes are held, the net at the pin too.
    set near_iterm $iterm
    set held [list $net]
    for {set k 0} {$k < $repeaters} {incr k} {
      lassign [along_path $x $y [expr {$lane + $k * $step}]] wanted_x wanted_y
      set inst [add_repeater $count [take_place $wanted_x $wanted_y]]
      set new_net [odb::dbNet_create $block spine_repeater_${count}_net]
      if {[$iterm isOutputSignal]} {
        set loads {}
        foreach load [$net getITerms] {
          if {$load ne $near_iterm} {
            lappend loads $load
          }
        }
        set ports [$net getBTerms]
        [$inst findITerm A] connect $net
        foreach load $loads {
          $load disconnect
          $load connect $new_net
        }
        foreach port $ports {
          $port disconnect
          $port connect $new_net
        }
        [$inst findITerm Y] connect $new_net
        set near_iterm [$inst findITerm Y]
      } else {
        $near_iterm disconnect
        $near_iterm connect $new_net
        [$inst findITerm Y] connect $new_net
        [$inst findITerm A] connect $net
        set near_iterm [$inst findITerm A]
      }
      lappend held $new_net $inst
      if {[$iterm isOutputSignal]} {
        set net $new_net
      }
      incr count
    }
    foreach object $held {
      $object setDoNotTouch 1
    }
  }
}

dict for {group repeaters} $planned {
  puts [format "spine repeaters: %-10s %5d" $group $repeaters]
}
global_connect
puts "spine repeaters: $count on $wires wires, $spine_repeater_master every $spine_repeater_distance um"

save_stage
