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
