if {$::env(ROLE) eq "routed"} {
  source [file join [file dirname [info script]] .. flow common.tcl]
}

# Engine port timing of the top, for scripts/view_check.py, at one corner in a session of its own.
# ROLE routed: the routed top on its final parasitics and the functional constraints, as sign-off times it. Writes
#   each engine input's external arrival (max and min, rise and fall), each engine output's external delay (max and
#   min), the clk arrival (early and late, rising) at the reference register that the constraints chose and at the
#   one that sign-off chose (REFERENCE), and the worst slack of each engine port.
# ROLE parent: a parent netlist that holds the top as its timing view, under PARENT_SDC, which view_check.py writes.
#   Writes the worst slack of each engine port.
# Environment besides the stage's: ROLE, OUT; routed: SPEF_FILE, REFERENCE; parent: VIEW_LIB, PARENT_NETLIST,
# PARENT_SDC.
set inputs {hull_valid[*] hull_data[*] hull_tag[*] tess_credit[*]}
set outputs {hull_ready[*] tess_valid[*] tess_data[*]}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path: $args"
  }
  get_property [lindex $paths 0] slack
}

proc port_slacks {out} {
  global inputs outputs
  foreach port [get_ports $inputs] {
    set name [get_full_name $port]
    puts $out [join [list slack $name setup [worst -from $port -path_delay max]] \t]
    puts $out [join [list slack $name hold [worst -from $port -path_delay min]] \t]
  }
  foreach port [get_ports $outputs] {
    set name [get_full_name $port]
    puts $out [join [list slack $name setup [worst -to $port -path_delay max]] \t]
    puts $out [join [list slack $name hold [worst -to $port -path_delay min]] \t]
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
    set options [at_mean_arrival clk]
    set own [lindex $options [expr {[lsearch -exact $options -reference_pin] + 1}]]
    if {$own eq ""} {
      error "the constraints name no reference register: $options"
    }
    puts $out [join [list reference own [get_full_name [get_pins $own]] {*}[clk_arrival $own]] \t]
    puts $out [join [list reference signoff $::env(REFERENCE) {*}[clk_arrival $::env(REFERENCE)]] \t]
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
    }
    port_slacks $out
  }
  parent {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(PARENT_NETLIST)
    link_design view_parent
    read_sdc $::env(PARENT_SDC)
    port_slacks $out
  }
  default {
    error "ROLE is routed or parent, not $::env(ROLE)"
  }
}
close $out
