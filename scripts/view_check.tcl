set role $::env(ROLE)
if {$role in {routed frame}} {
  source [file join [file dirname [info script]] .. flow common.tcl]
} elseif {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# Engine port timing of the top, for scripts/view_check.py, at one corner in a session of its own.
# ROLE routed: the routed top with the slice's timing view, as sign-off times it, with clk driven by CLK_DRIVER (a
#   library cell, or "constraints"). ROLE flat: both levels flat on their own parasitics, as the flat timing reads
#   them. Each writes the clk arrivals at its reference registers, each engine port's external delays and worst
#   slack, the port delays moved onto the frame's reference register as SDC lines, and each port's worst slack again
#   under those delays.
# ROLE frame: the routed top on sign-off's timer, which gives the clk arrival at sign-off's reference register.
# ROLE parent: a parent netlist that holds the top as its timing view, under PARENT_SDC. Writes each port's slack.
set inputs {hull_valid[*] hull_data[*] hull_tag[*] tess_credit[*]}
set outputs {hull_ready[*] tess_valid[*] tess_data[*]}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path: $args"
  }
  get_property [lindex $paths 0] slack
}

proc port_slacks {out record} {
  global inputs outputs
  foreach port [get_ports $inputs] {
    set name [get_full_name $port]
    puts $out [join [list $record $name setup [worst -from $port -path_delay max]] \t]
    puts $out [join [list $record $name hold [worst -from $port -path_delay min]] \t]
  }
  foreach port [get_ports $outputs] {
    set name [get_full_name $port]
    puts $out [join [list $record $name setup [worst -to $port -path_delay max]] \t]
    puts $out [join [list $record $name hold [worst -to $port -path_delay min]] \t]
  }
}

proc clk_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin: $text"
  }
  return [list $early $late]
}

proc reference_pin {} {
  set options [at_mean_arrival clk]
  set pin [lindex $options [expr {[lsearch -exact $options -reference_pin] + 1}]]
  if {$pin eq ""} {
    error "the constraints name no reference register: $options"
  }
  get_full_name [get_pins $pin]
}

# routed top
proc load_routed {} {
  read_libraries
  read_db $::env(STAGE_INPUT)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# both levels flat, read as scripts/flat_timing.tcl reads them
proc load_flat {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier pcx_top
  read_spef $::env(TOP_SPEF)
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

set out [open $::env(OUT) w]
switch $role {
  routed - flat {
    if {$role eq "routed"} {
      load_routed
    } else {
      load_flat
    }

    # clk driver
    set driver $::env(CLK_DRIVER)
    if {$driver ne "constraints"} {
      set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
    }
    puts $out [join [list driver clk $driver] \t]

    # reference registers
    # The port delays are moved onto the frame's reference register at the frame's own clk arrival. The routed top's
    # frame is sign-off's register, at the arrival that FRAME_FILE gives where sign-off's timer read it. The flat
    # run's frame is its own register.
    set own [reference_pin]
    lassign [clk_arrival $own] own_early own_late
    puts $out [join [list reference own $own $own_early $own_late] \t]
    if {$role eq "flat"} {
      set frame_pin $own
    } else {
      set frame_pin $::env(REFERENCE)
    }
    lassign [clk_arrival $frame_pin] frame_early frame_late
    puts $out [join [list reference timer $frame_pin $frame_early $frame_late] \t]
    if {$role eq "routed" && [info exists ::env(FRAME_FILE)] && $::env(FRAME_FILE) ne ""} {
      set found 0
      set frame [open $::env(FRAME_FILE)]
      foreach line [split [read $frame] \n] {
        lassign [split $line \t] kind pin early late
        if {$kind eq "frame" && $pin eq $frame_pin} {
          set frame_early $early
          set frame_late $late
          set found 1
        }
      }
      close $frame
      if {!$found} {
        error "$::env(FRAME_FILE) gives no clk arrival at $frame_pin"
      }
    }
    puts $out [join [list reference frame $frame_pin $frame_early $frame_late] \t]

    # external delays
    foreach port [get_ports $inputs] {
      set values {}
      foreach side {max min} {
        foreach edge {rise fall} {
          set value [get_property $port arrival_${side}_$edge]
          if {![string is double -strict $value]} {
            error "no $side $edge arrival at [get_full_name $port]"
          }
          lappend values $value
        }
      }
      puts $out [join [list input [get_full_name $port] {*}$values] \t]
      dict set arrivals [get_full_name $port] $values
    }
    # The router's timer reads an output delay against a reference register with the other arrival than sign-off's
    # and with reconvergence credit (runs/handoff.rst), so only the delay itself is taken, from the path report.
    foreach port [get_ports $outputs] {
      set values {}
      foreach side {max min} {
        with_output_to_variable text [list report_checks -to $port -path_delay $side -format full -digits 4]
        if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text -> value]} {
          error "no output external delay on the $side path to [get_full_name $port]"
        }
        lappend values [expr {-$value}]
      }
      puts $out [join [list output [get_full_name $port] {*}$values] \t]
      dict set delays [get_full_name $port] $values
    }
    port_slacks $out slack

    # port delays on the frame's reference register
    # An input or output delay counts from the late clk arrival at its reference register for max and the early one
    # for min, without reconvergence credit, so each delay is moved there and set against the clock edge.
    set late_shift [expr {$frame_late - $own_late}]
    set early_shift [expr {$frame_early - $own_early}]
    set lines {}
    set shifts [list $late_shift $late_shift $early_shift $early_shift]
    dict for {name values} $arrivals {
      unset_input_delay -clock clk [get_ports $name]
      foreach option {{-max -rise} {-max -fall} {-min -rise} {-min -fall}} value $values shift $shifts {
        set moved [expr {$value + $shift}]
        lappend lines [format {set_input_delay -clock clk %s -add_delay %.4f [get_ports {%s}]} $option $moved $name]
      }
    }
    dict for {name values} $delays {
      lassign $values max_delay min_delay
      unset_output_delay -clock clk [get_ports $name]
      set moved_max [expr {$max_delay - $frame_late}]
      set moved_min [expr {$min_delay - $frame_early}]
      lappend lines [format {set_output_delay -clock clk -max -add_delay %.4f [get_ports {%s}]} $moved_max $name]
      lappend lines [format {set_output_delay -clock clk -min -add_delay %.4f [get_ports {%s}]} $moved_min $name]
    }

    # the same session under the parent's port delays
    # With another clk driver, or against the flat run, this is the reference, which also keeps the router's own
    # reading of a reference register out.
    foreach line $lines {
      eval $line
      puts $out [join [list sdc $line] \t]
    }
    port_slacks $out moved
  }
  frame {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(LEF_FILES) $block_lefs] {
      read_lef $lef
    }
    foreach lib [concat $::env(LIB_FILES) $block_libs] {
      read_liberty $lib
    }
    read_def $::env(DEF_FILE)
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set own [reference_pin]
    lassign [clk_arrival $::env(REFERENCE)] early late
    puts $out [join [list frame $::env(REFERENCE) $early $late] \t]
    puts $out [join [list chosen clk $own] \t]
  }
  parent {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(PARENT_NETLIST)
    link_design view_parent
    read_sdc $::env(PARENT_SDC)
    port_slacks $out slack
  }
  default {
    error "ROLE is routed, flat, frame or parent, not $role"
  }
}
close $out
