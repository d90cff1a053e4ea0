source [file join [file dirname [info script]] common.tcl]

load_stage

# a trial global route of the placed design, not kept
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -verbose -allow_congestion -congestion_report_file [file rootname $::env(STAGE_INPUT)].congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end

# nets across the spine's midline against its horizontal tracks on M4 and M6
if {[info exists spine_height]} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    foreach iterm [$net getITerms] {
      lappend xs [lindex [$iterm getAvgXY] 1]
    }
    foreach bterm [$net getBTerms] {
      lappend xs [[$bterm getBBox] xMin]
    }
    if {[llength $xs] > 1 && [tcl::mathfunc::min {*}$xs] < $middle && [tcl::mathfunc::max {*}$xs] > $middle} {
      incr crossing
    }
  }
  set tracks [expr {int($spine_height / 0.048 + $spine_height / 0.064)}]
  puts "spine midline: $crossing nets cross, $tracks tracks on M4 and M6"
}
