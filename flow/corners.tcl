# Loads a stage with the slow and the fast libraries side by side, so that repair sees setup and hold where each
# is tightest. Macros with one view take a renamed copy of it at the fast corner, as a library is read once.
proc load_stage_corners {} {
  global block_lefs block_libs
  define_corners slow fast

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(LEF_FILES) $block_lefs] {
    read_lef $lef
  }

  set macro_libs {}
  foreach lib $::env(LIB_FILES) {
    if {$lib ni $::env(SLOW_LIB_FILES)} {
      lappend macro_libs $lib
    }
  }
  foreach lib [concat $::env(SLOW_LIB_FILES) $macro_libs $block_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
  foreach lib $block_libs {
    read_liberty -corner fast [string map {_slow. _fast.} $lib]
  }
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

  read_db $::env(STAGE_INPUT)
  design_settings
  read_sdc $::env(SDC_FILE)
  set_wire_estimates
}

# setup and hold over both corners
proc report_slack {} {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}

# hold repair, with the kit's delay cells freed for it alone and the options that the stage hook gives the router
proc repair_hold {args} {
  global hold_delay_cells
  set options {}
  if {[info exists ::hold_repair_options]} {
    set options $::hold_repair_options
  }
  if {[llength $hold_delay_cells] == 0} {
    repair_timing -hold {*}$args {*}$options
    return
  }
  set delay_cells [get_lib_cells $hold_delay_cells]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args {*}$options
  set_dont_use $delay_cells
}

# The registers that take some inputs first get more hold uncertainty for repair alone, so that those inputs keep
# hold margin for the level above. The final stage reads the constraints again.
proc guard_input_hold {} {
  global input_hold_guard
  foreach {ports uncertainty} $input_hold_guard {
    set clock_pins {}
    foreach cell [get_fanout -from [get_ports $ports] -endpoints_only -flat -only_cells] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          lappend clock_pins $pin
        }
      }
    }
    if {[llength $clock_pins] == 0} {
      error "no register takes $ports first"
    }
    set_clock_uncertainty -hold $uncertainty $clock_pins
    puts "input hold guard: [llength $clock_pins] registers behind $ports at $uncertainty ps of hold uncertainty"
  }
}

# the planned spine repeaters and the nets that they drive or that reach them
proc spine_chain_objects {} {
  set objects {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spine_repeater_* [$inst getName]]} continue
    lappend objects $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend objects $net
      }
    }
  }
  return [lsort -unique $objects]
}

# Design repair may size the spine repeaters and buffer their nets, because the router can take part of a chain's
# segment down to M2, where 200 um is over the slew limit (w9: 684 pins up to 580 ps). Timing repair keeps off them.
proc repair_spine_slew {args} {
  set objects [spine_chain_objects]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  repair_design {*}$args
  foreach object [spine_chain_objects] {
    $object setDoNotTouch 1
  }
  puts "spine chains: [llength $objects] repeaters and nets open to design repair"
}

set ::corners_dir [file dirname [file normalize [info script]]]

# Parasitics as sign-off extracts them: the layout is written to DEF and extracted by flow/extract.tcl in OpenROAD,
# whose extractor sign-off runs with the same rules and via values (runs/extraction.rst). The constraints are read again
# after the parasitics, since their port delays count from the registers' mean clock arrival, which is taken when they
# are read.
proc read_signoff_parasitics {def spef} {
  global block_lefs
  set ::env(DEF) $def
  set ::env(SPEF) $spef
  set log [file rootname $spef].extract.log
  set lefs [concat $::env(LEF_FILES) $block_lefs]
  if {[catch {exec env LEF_FILES=$lefs openroad -no_splash -threads $::env(NUM_CORES) -exit \
                [file join $::corners_dir extract.tcl] > $log 2>@1} message]} {
    error "extraction failed ($message), see $log"
  }
  read_spef $spef
  read_sdc $::env(SDC_FILE)
}
