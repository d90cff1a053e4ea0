source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries
read_db $::env(STAGE_INPUT)

# The tree is not marked as built while the constraints are read, so every port delay falls on the ideal clk edge
# rather than on a register near the mean arrival.
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# engine ports at 0 against the clk edge, no uncertainty
set inputs [get_ports {hull_valid[*] hull_data[*] hull_tag[*] tess_credit[*]}]
set outputs [get_ports {hull_ready[*] tess_valid[*] tess_data[*]}]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 $outputs

# The view keeps the derates in its checks but not in its clock-to-output delays, so both sessions are needed.
switch $::env(DERATES) {
  keep {}
  none { unset_timing_derate }
  default { error "DERATES is keep or none, not $::env(DERATES)" }
}

set period [get_property [get_clocks clk] period]
set lines {}

proc worst_path {args} {
  lindex [find_timing_paths {*}$args -group_path_count 1] 0
}

# setup as the period less the slack, hold as the negative slack
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set setup [worst_path -${edge}_from $port -path_delay max]
    set hold [worst_path -${edge}_from $port -path_delay min]
    if {$setup eq "" || $hold eq ""} {
      error "no path from $name on a $edge edge"
    }
    lappend lines [join [list setup $name $edge [format %.3f [expr {$period - [get_property $setup slack]}]]] \t]
    lappend lines [join [list hold $name $edge [format %.3f [expr {-[get_property $hold slack]}]]] \t]
  }
}

# latest and earliest arrival against the ideal clk edge
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set latest [worst_path -${edge}_to $port -path_delay max]
    set earliest [worst_path -${edge}_to $port -path_delay min]
    if {$latest eq "" || $earliest eq ""} {
      error "no path to $name on a $edge edge"
    }
    lappend lines [join [list latest $name $edge [format %.3f [get_property $latest arrival]]] \t]
    lappend lines [join [list earliest $name $edge [format %.3f [get_property $earliest arrival]]] \t]
  }
}

set out [open $::env(OUT) w]
puts $out [join $lines \n]
close $out
