if {$::env(ROLE) eq "routed"} {
  source [file join [file dirname [info script]] .. flow common.tcl]
}

# Engine port timing of the top, for scripts/view_check.py, at one corner in a session of its own.
# ROLE routed: the routed top on its final parasitics and the functional constraints, as sign-off times it, with clk
#   driven by CLK_DRIVER (a library cell, or "constraints" for the constraints' own). Writes the clk driver, the clk
#   arrival (early and late, rising) at the reference register that the constraints chose and at the one that
#   sign-off chose (REFERENCE), each engine input's external arrival (max and min, rise and fall), each engine
#   output's external delay (max and min), the worst slack of each engine port, the port delays moved onto sign-off's
#   reference register as SDC lines, and each port's worst slack again under those delays.
# ROLE parent: a parent netlist that holds the top as its timing view, under PARENT_SDC, which view_check.py writes.
#   Writes the worst slack of each engine port.
# Environment besides the stage's: ROLE, OUT; routed: SPEF_FILE, REFERENCE, CLK_DRIVER; parent: VIEW_LIB,
# PARENT_NETLIST, PARENT_SDC.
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

set out [open $::env(OUT) w]
switch $::env(ROLE) {
  routed {
    read_libraries
    read_db $::env(STAGE_INPUT)
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # clk driver
    set driver $::env(CLK_DRIVER)
    if {$driver ne "constraints"} {
      set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
    }
    puts $out [join [list driver clk $driver] \t]

    # reference registers
    set options [at_mean_arrival clk]
    set own [lindex $options [expr {[lsearch -exact $options -reference_pin] + 1}]]
    if {$own eq ""} {
      error "the constraints name no reference register: $options"
    }
    lassign [clk_arrival $own] own_early own_late
    lassign [clk_arrival $::env(REFERENCE)] signoff_early signoff_late
    puts $out [join [list reference own [get_full_name [get_pins $own]] $own_early $own_late] \t]
    puts $out [join [list reference signoff $::env(REFERENCE) $signoff_early $signoff_late] \t]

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

    # port delays on sign-off's reference register
    # Sign-off counts an input or output delay from the late clk arrival at its reference register for max and the
    # early one for min, without reconvergence credit, so each delay is moved there and set against the clock edge.
    set late_shift [expr {$signoff_late - $own_late}]
    set early_shift [expr {$signoff_early - $own_early}]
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
      set moved_max [expr {$max_delay - $signoff_late}]
      set moved_min [expr {$min_delay - $signoff_early}]
      lappend lines [format {set_output_delay -clock clk -max -add_delay %.4f [get_ports {%s}]} $moved_max $name]
      lappend lines [format {set_output_delay -clock clk -min -add_delay %.4f [get_ports {%s}]} $moved_min $name]
    }

    # the same routed top under the parent's port delays
    # The reference register moves with the clk driver, so a parent with another driver takes its delays from the
    # routed session with that driver. Sign-off never times that driver, so its reference is this session again
    # under exactly the parent's delays, which also keeps the router's own reading of a reference register out.
    foreach line $lines {
      eval $line
      puts $out [join [list sdc $line] \t]
    }
    port_slacks $out moved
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
    error "ROLE is routed or parent, not $::env(ROLE)"
  }
}
close $out
