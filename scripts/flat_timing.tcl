set mode $::env(MODE)
set corner $::env(CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set failures {}

# libraries
# The timer alone links a netlist without LEF; the router's timer needs the cell abstracts too.
if {[info commands read_lef] ne ""} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# both levels, linked with the slice as a module of the top
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[info commands read_lef] ne ""} {
  link_design -hier pcx_top
} else {
  link_design pcx_top
}

# extracted wires: the top's own, and the slice's on each of its eight instances
# ASAP7 has one set of extraction rules, so the slow and the fast corner read the same files.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# the top's constraints of this mode, with the built trees
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# worst setup and hold
puts "flat timing: mode $mode, corner $corner"
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "worst setup slack %.1f ps, total negative %.1f ps" $setup [total_negative_slack -max]]
puts [format "worst hold slack %.1f ps, total negative %.1f ps" $hold [total_negative_slack -min]]
if {$setup < 0} {
  lappend failures [format "setup %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold %.1f ps" $hold]
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
report_checks -path_delay min -fields {fanout capacitance slew}

# the register that the port delays count from, and its clock arrival midway between early and late
proc report_references {} {
  foreach clock {clk ring_clk} {
    set options [at_mean_arrival $clock]
    set pin [lindex $options [expr {[lsearch -exact $options -reference_pin] + 1}]]
    with_output_to_variable text [list report_arrival $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> reference_early reference_late]} {
      error "no rising $clock arrival at $pin: $text"
    }
    puts [format "REFERENCE %s %s %.2f" $clock [get_full_name [get_pins $pin]] \
      [expr {($reference_early + $reference_late) / 2}]]
  }
}
report_references

# worst setup and hold at each group of die ports, for comparison with the top's sign-off
# (scripts/flat_vs_signoff.py)
proc report_port_groups {} {
  foreach {group direction} {hull_valid in hull_data in hull_tag in tess_credit in rst_n in ring_in in ring_rst_n in
                             scan_in in scan_en in test_mode in ring_access in hull_ready out tess_valid out tess_data out
                             ring_out out scan_out out} {
    set ports [get_ports -quiet [list $group $group\[*\]]]
    if {[llength $ports] == 0} {
      error "no die port of group $group"
    }
    set values {}
    foreach side {max min} {
      if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
      }
      lappend values [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts "PORT GROUP $group setup [lindex $values 0] hold [lindex $values 1]"
  }
}
report_port_groups

# slice port budgets
# The slice's constraints of this mode are run in an interpreter of their own, which keeps the periods, the
# uncertainty and each port's delays. A command that is neither recorded nor known to leave budgets alone stops the
# check.
set budget_interp [interp create]
interp eval $budget_interp {
  set periods {}
  set uncertainty {setup 0 hold 0}
  set delays {}

  proc create_clock {args} {
    global periods
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    dict set periods $name [lindex $args [expr {[lsearch $args -period] + 1}]]
  }

  proc set_clock_uncertainty {args} {
    global uncertainty
    foreach side {setup hold} {
      if {[lsearch $args -$side] >= 0} {
        dict set uncertainty $side [lindex $args [expr {[lsearch $args -$side] + 1}]]
      }
    }
  }

  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }

  proc record_delay {direction arguments} {
    global delays
    set clock ""
    set sides {max min}
    set value ""
    set ports {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock { set clock [lindex $arguments [incr i]] }
        -max { set sides max }
        -min { set sides min }
        -add_delay {}
        -reference_pin { incr i }
        default {
          if {$value eq ""} {
            set value $word
          } else {
            lappend ports {*}$word
          }
        }
      }
    }
    if {$clock eq "" || $value eq "" || ![llength $ports]} {
      error "set_${direction}_delay $arguments: no clock, value or port"
    }
    foreach port $ports {
      foreach side $sides {
        lappend delays [list $direction $side $port $clock $value]
      }
    }
  }

  proc set_input_delay {args} {
    record_delay input $args
  }

  proc set_output_delay {args} {
    record_delay output $args
  }

  proc get_ports {args} {
    return [lindex $args end]
  }

  foreach command {set_case_analysis set_driving_cell set_load set_timing_derate set_max_delay set_false_path
                   set_disable_timing all_clocks all_inputs all_outputs get_clocks get_lib_cells get_pins get_cells} {
    proc $command {args} {}
  }

  rename source tcl_source
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "the budget file sources $file"
    }
  }

  # a bus index in a port name, as the timer's own reader takes it
  proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^(\d+|\*)$} [lindex $args 0]]} {
      return "\[[lindex $args 0]\]"
    }
    error "the budget file runs an unknown command: $args"
  }
}
interp eval $budget_interp [list tcl_source $::env(BUDGET_SDC)]
set periods [interp eval $budget_interp {set periods}]
set uncertainty [interp eval $budget_interp {set uncertainty}]
set delays [interp eval $budget_interp {set delays}]
interp delete $budget_interp
puts "port budgets from $::env(BUDGET_SDC): [llength $delays] delays, clocks $periods, uncertainty $uncertainty"

# one budget a port and side, the last that names it
set slice_ports [lmap pin [get_pins u_slice0/*] { lindex [split [get_full_name $pin] /] end }]
set budget {}
foreach entry $delays {
  lassign $entry direction side pattern clock value
  set match [string map {[ \\[ ] \\]} $pattern]
  set found 0
  foreach port $slice_ports {
    if {[string match $match $port]} {
      dict set budget "$port $side" [list $direction $clock $value $pattern]
      set found 1
    }
  }
  if {!$found} {
    lappend failures "budget for $pattern names no slice port"
  }
}
set unbudgeted [lsort -unique [lmap port $slice_ports {
  if {[dict exists $budget "$port max"]} continue
  regsub {\[\d+\]$} $port {}
}]]
puts "slice ports without a budget: $unbudgeted"

# mean register clock arrival of each instance and clock, late and early
# Budgets count from the instance's own mean, as the slice's constraints do. The mean over every register, which
# the top's port delays count from, is printed beside it. Clock gates and SRAMs are no registers of the tree.
set clock_names [lsort -unique [lmap entry [dict values $budget] { lindex $entry 1 }]]
set reference {}
foreach clock $clock_names {
  foreach slice [concat $slices all] {
    set count($slice) 0
    set late($slice) 0.0
    set early($slice) 0.0
  }
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {$instance ni $slices} {
      set instance all
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    set pin_late [get_property $pin arrival_max_rise]
    set pin_early [get_property $pin arrival_min_rise]
    foreach group [lsort -unique [list $instance all]] {
      incr count($group)
      set late($group) [expr {$late($group) + $pin_late}]
      set early($group) [expr {$early($group) + $pin_early}]
    }
  }
  puts [format "all registers on %s: %d, mean clock arrival %.1f ps late, %.1f ps early" $clock $count(all) \
    [expr {$late(all) / $count(all)}] [expr {$early(all) / $count(all)}]]
  foreach slice $slices {
    if {!$count($slice)} {
      lappend failures "$slice has no registers on $clock"
      continue
    }
    dict set reference "$slice $clock late" [expr {$late($slice) / $count($slice)}]
    dict set reference "$slice $clock early" [expr {$early($slice) / $count($slice)}]
    puts [format "%s %s: %d registers, mean clock arrival %.1f ps late, %.1f ps early" $slice $clock $count($slice) \
      [dict get $reference "$slice $clock late"] [dict get $reference "$slice $clock early"]]
  }
}

# each boundary pin against its budget
# An input's share is the top's, from the mean arrival to the first cell behind the pin inside the slice. An
# output's share is the slice's, from the mean arrival to its driver of the pin, and has to fit in the period less the
# delay outside and the uncertainty.
set checked {}
set overruns {}
dict for {key entry} $budget {
  lassign $key port side
  lassign $entry direction clock value pattern
  set period [dict get $periods $clock]
  foreach slice $slices {
    set pin [get_pins $slice/$port]
    if {$direction eq "input"} {
      set points [get_pins -of_objects [get_nets $slice/$port] -filter "direction == input"]
    } else {
      set points [list $pin]
    }
    set top_net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $top_net -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      dict lappend checked "$pattern $direction $side" [list $slice/$port tied {} {}]
      continue
    }
    set arrivals {}
    foreach point $points {
      foreach edge {rise fall} {
        set time [get_property $point arrival_${side}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e6} {
          lappend arrivals $time
        }
      }
    }
    if {![llength $arrivals]} {
      lappend failures "$slice/$port has no arrival ($side)"
      continue
    }
    if {$side eq "max"} {
      set share [expr {[tcl::mathfunc::max {*}$arrivals] - [dict get $reference "$slice $clock late"]}]
      set limit [expr {$direction eq "input" ? $value : $period - $value - [dict get $uncertainty setup]}]
      set margin [expr {$limit - $share}]
    } else {
      set share [expr {[tcl::mathfunc::min {*}$arrivals] - [dict get $reference "$slice $clock early"]}]
      set limit [expr {$direction eq "input" ? $value : [dict get $uncertainty hold] - $value}]
      set margin [expr {$share - $limit}]
    }
    dict lappend checked "$pattern $direction $side" [list $slice/$port $share $limit $margin]
    if {$margin < 0} {
      lappend overruns [list $slice/$port $direction $side $share $limit $margin]
    }
  }
}

puts "\nport budgets, worst pin of each (ps; max: share at most limit, min: share at least limit)"
puts [format "%-28s %-6s %-4s %6s %-28s %9s %9s %9s" budget dir side pins "worst pin" share limit margin]
foreach key [lsort [dict keys $checked]] {
  lassign $key pattern direction side
  set rows [dict get $checked $key]
  set timed [lsearch -all -inline -not -index 1 $rows tied]
  if {![llength $timed]} {
    puts [format "%-28s %-6s %-4s %6d %-28s" $pattern $direction $side [llength $rows] "tied at the top"]
    continue
  }
  lassign [lindex [lsort -real -index 3 $timed] 0] worst share limit margin
  puts [format "%-28s %-6s %-4s %6d %-28s %9.1f %9.1f %9.1f" $pattern $direction $side [llength $rows] $worst $share $limit $margin]
}

if {[llength $overruns]} {
  puts "\n[llength $overruns] pins over their budget, worst first:"
  foreach overrun [lrange [lsort -real -index 5 $overruns] 0 39] {
    lassign $overrun name direction side share limit margin
    puts [format "  %-30s %-6s %-3s share %.1f limit %.1f over by %.1f" $name $direction $side $share $limit [expr {-$margin}]]
  }
  lappend failures "[llength $overruns] pins over their budget"
}

# verdict
if {[llength $failures]} {
  puts "FLAT FAIL $mode $corner: [join $failures {; }]"
  exit 1
}
puts "FLAT PASS $mode $corner"
exit 0
