set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/settings_$design.tcl

set_thread_count $::env(NUM_CORES)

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
  read_sdc $::env(SDC_FILE)
  set_wire_estimates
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
