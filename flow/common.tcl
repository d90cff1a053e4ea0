set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/settings_$design.tcl

set_thread_count $::env(NUM_CORES)

# a level's blocks may be read from views other than the settings name
if {[info exists ::env(BLOCK_LEFS)]} {
  set block_lefs $::env(BLOCK_LEFS)
  set block_libs $::env(BLOCK_LIBS)
}

proc read_libraries {} {
  global block_lefs block_libs
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(LEF_FILES) $block_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $block_libs] {
    read_liberty $lib
  }

  # scan flops come in by the scan swap, and repair may size them
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
}

proc set_wire_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # the platform prices clock wires at 51 ohm/um, but the tree runs on M5 at 19
  set_wire_rc -clock -layer M5
}

proc load_stage {} {
  read_libraries
  read_db $::env(STAGE_INPUT)
  design_settings
  read_sdc $::env(SDC_FILE)
  set_wire_estimates
}

# the router's own settings of a design, which the stage hook may give
proc design_settings {} {
  if {[info exists ::design_settings]} {
    eval $::design_settings
  }
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT)
  write_def $::env(STAGE_DEF)
  write_verilog $::env(STAGE_VERILOG)
}

proc report_stage {} {
  set report [file rootname $::env(STAGE_OUTPUT)].timing.rpt
  report_design_area
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -format end > $report
  report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
  report_checks -path_delay min -group_path_count 3 >> $report
}

# nets of the buffer tree below the scan enable port
proc scan_enable_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {[BI][UN][FV]*} [[$cell getMaster] getName]]} continue
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A hold cell that repair puts between an input pin and the logic lands toward the logic, and its wire from the pin
# counts into the pin's capacitance in the level's view, which the parent's driver sees: 22 um and 3.2 fF behind the
# slice's hull_data[61] slowed the top's engine buffer by 20 ps, over the hull inputs' budget (l9). So a buffer that
# is the only load of an input pin moves to the pin before legalization.
proc place_input_cells_at_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match {[BH][UB]*} [[$inst getMaster] getName]] || [$inst isFixed] || [$inst isDoNotTouch]} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "input cells moved to their pins: $moved"
}

proc bus_ports {names} {
  set ports {}
  foreach name $names {
    set bits [get_ports -quiet $name]
    if {[llength $bits] == 0} {
      set bits [get_ports -quiet "$name\[*\]"]
    }
    if {[llength $bits] == 0} {
      error "no port $name"
    }
    lappend ports {*}[lsort -dictionary [lmap bit $bits {get_full_name $bit}]]
  }
  return $ports
}

# wanted positions, evenly over one stretch of an edge
proc spread {ports begin end} {
  set step [expr {double($end - $begin) / [llength $ports]}]
  set wanted {}
  set i 0
  foreach port $ports {
    lappend wanted [list $port [expr {$begin + ($i + 0.5) * $step}]]
    incr i
  }
  return $wanted
}

# places the pins of one edge in the order of their wanted positions, at least two tracks apart
proc place_edge {edge layer wanted} {
  global die_width die_height
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
  set offset [expr {[$tech_layer getOffset] / double($dbu)}]
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set last -1.0
  foreach pair [lsort -real -index 1 $wanted] {
    lassign $pair port along
    set along [expr {max($along, $last + 2 * $pitch)}]
    set along [expr {$offset + ceil(($along - $offset) / $pitch - 1e-6) * $pitch}]
    if {$along > $length - $pitch} {
      error "pins run past the end of the $edge edge at $port"
    }
    switch $edge {
      top    { set location [list $along $die_height] }
      bottom { set location [list $along 0] }
      left   { set location [list 0 $along] }
      right  { set location [list $die_width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set last $along
  }
}

# macros inside the die, on the manufacturing grid and apart
proc check_macro_placement {placed} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "[$inst getName] leaves the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}

proc signal_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# names the port or cell output that a register's clock comes from, through buffers and clock gates
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set inputs [signal_inputs $cell]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
  }
  error "[$flop getName] has no clock"
}

# Spare flops sit out of the tree builder, since their data inputs are tied and they need no balance. As its sinks
# they made the slice's tree 10 ps longer at SS (run u1). Each hangs on the nearest ungated leaf net of its own clock
# once the tree is built.
proc detach_spare_flops {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_(ring_)?flop_\d+$} [$inst getName]]} continue
    lappend detached [list $inst [clock_root $inst]]
    [$inst findITerm CLK] disconnect
  }
  return $detached
}

proc ungated_leaf {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inputs [signal_inputs $driver]
    if {[llength $inputs] != 1} {
      return 1
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc attach_spare_flops {detached} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set leaves {}
  foreach entry $detached {
    lassign $entry flop root
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked [lsort -real -index 0 [lmap register $registers {
      list [expr {hypot([lindex $register 1] - $x, [lindex $register 2] - $y)}] [lindex $register 0]
    }]]
    set net NULL
    foreach candidate $ranked {
      set register [lindex $candidate 1]
      set leaf [[$register findITerm CLK] getNet]
      if {[clock_root $register] eq $root && [ungated_leaf $leaf]} {
        set net $leaf
        break
      }
    }
    if {$net eq "NULL"} {
      error "no leaf of clock $root for [$flop getName]"
    }
    [$flop findITerm CLK] connect $net
    dict incr leaves [$net getName]
  }
  puts "spare flops: [llength $detached] on [dict size $leaves] leaf nets"
}
