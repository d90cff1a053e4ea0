source [file join [file dirname [info script]] .. flow common.tcl]

# Setup and hold of the paths through the nets that the change made, in one mode at one corner, each in a session of
# its own as sign-off times them. Environment besides the stage's: MODE, CORNER, SPEF_FILE, OUT.
read_libraries
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set nets [get_nets eco_*]
if {[llength $nets] == 0} {
  error "no net of the change"
}
set out [open $::env(OUT) w]
foreach net [lsort [lmap net $nets { get_full_name $net }]] {
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay]
    if {[llength $paths] == 0} {
      set slack untimed
    } else {
      set slack [format %.2f [get_property [lindex $paths 0] slack]]
    }
    dict set slacks $delay $slack
  }
  puts $out [format "%s\t%s\t%s\t%s\t%s" $::env(MODE) $::env(CORNER) $net [dict get $slacks max] [dict get $slacks min]]
}
close $out
