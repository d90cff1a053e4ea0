set level $::env(LEVEL)
set corner $::env(CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set failures {}

# libraries
if {[info commands read_lef] ne ""} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# the level's netlist and extracted wires; flat reads both levels with the slice's wires on each instance
switch $level {
  pcx_slice {
    read_verilog $::env(SLICE_NETLIST)
    link_design pcx_slice
    read_spef $::env(SLICE_SPEF)
  }
  pcx_top {
    if {[info commands read_lef] ne ""} {
      read_lef $::env(SLICE_LEF)
    }
    read_liberty $::env(SLICE_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design pcx_top
    read_spef $::env(TOP_SPEF)
  }
  flat {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    if {[info commands read_lef] ne ""} {
      link_design -hier pcx_top
    } else {
      link_design pcx_top
    }
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
  }
  default {
    error "LEVEL is $level, not pcx_slice, pcx_top or flat"
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# insertion delay and skew at the registers of each clock, rising edge, late and early arrival
# Flat, the groups are every register, each slice's and the top's own. At the top alone a slice is a block whose
# clock pin the tree reaches ahead by the model's own insertion delay, so the slice pins are a group of their own.
# Clock gates, SRAMs and synchronizer first stages count, as the tree has to reach them too.
puts "clock report: $level, $corner corner, [file tail $::env(SDC)]"
puts [format "%-10s %-12s %7s %9s %9s %9s %9s %9s" clock group sinks "min" "mean" "max" skew "early min"]
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
  switch $level {
    pcx_slice { set groups {all} }
    pcx_top { set groups {top {slice pins}} }
    flat { set groups [concat all $slices top] }
  }
  foreach group $groups {
    set sinks($group) 0
    set low($group) {}
    set high($group) {}
    set sum($group) 0.0
    set early($group) {}
  }
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    switch $level {
      pcx_slice { lappend pins [list $pin all] }
      pcx_top {
        if {$instance ni $slices} {
          lappend pins [list $pin top]
        }
      }
      flat { lappend pins [list $pin [expr {$instance in $slices ? $instance : "top"}]] }
    }
  }
  if {$level eq "pcx_top"} {
    foreach pin [get_pins -quiet [lmap slice $slices { string cat $slice / $clock }]] {
      lappend pins [list $pin {slice pins}]
    }
  }
  foreach entry $pins {
    lassign $entry pin owner
    set late [get_property $pin arrival_max_rise]
    set first [get_property $pin arrival_min_rise]
    if {$late eq "" || $first eq "" || abs($late) > 1e20 || abs($first) > 1e20} {
      lappend failures "[get_full_name $pin] has no arrival on $clock"
      continue
    }
    foreach group [lsort -unique [concat [expr {$level eq "flat" ? "all" : ""}] [list $owner]]] {
      incr sinks($group)
      set sum($group) [expr {$sum($group) + $late}]
      set low($group) [expr {$low($group) eq "" ? $late : min($low($group), $late)}]
      set high($group) [expr {$high($group) eq "" ? $late : max($high($group), $late)}]
      set early($group) [expr {$early($group) eq "" ? $first : min($early($group), $first)}]
    }
  }
  foreach group $groups {
    if {!$sinks($group)} {
      lappend failures "no register of $group is clocked by $clock"
      continue
    }
    puts [format "%-10s %-12s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $group $sinks($group) $low($group) \
      [expr {$sum($group) / $sinks($group)}] $high($group) [expr {$high($group) - $low($group)}] $early($group)]
  }
}

# each slice's clock pins at the top, and the spread of the core clock over them against the engine port budgets
if {$level eq "pcx_top"} {
  set spread_limit $::env(SLICE_PIN_SPREAD)
  foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    set arrivals {}
    foreach slice $slices {
      set pin [get_pins -quiet $slice/$clock]
      if {$pin eq ""} continue
      set late [get_property $pin arrival_max_rise]
      if {$late eq "" || abs($late) > 1e20} {
        lappend failures "$slice/$clock has no arrival"
        continue
      }
      lappend arrivals $late
      puts [format "%-10s %-12s %9.1f" $clock $slice/$clock $late]
    }
    if {$clock ne "clk"} continue
    if {[llength $arrivals] != [llength $slices]} {
      lappend failures "clk reaches [llength $arrivals] of [llength $slices] slice pins"
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "clk slice pin spread %.1f ps, limit %.1f ps" $spread $spread_limit]
    if {$spread > $spread_limit} {
      lappend failures [format "clk slice pin spread %.1f ps over %.1f ps" $spread $spread_limit]
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  puts "CLOCK REPORT FAIL $level $corner: [llength $failures] problems"
  exit 1
}
puts "CLOCK REPORT PASS $level $corner"
