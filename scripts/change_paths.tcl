source [file join [file dirname [info script]] .. flow common.tcl]

# Setup and hold of the paths through the nets that a change made or branched, in one mode at one corner, each in a
# session of its own as sign-off times them. Environment besides the stage's: MODE, CORNER, SPEF_FILE, CHANGES, OUT.
read_libraries
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set names {}
set list [open $::env(CHANGES)]
foreach line [split [string trim [read $list]] \n] {
  lassign $line kind name
  if {$kind in {new branch}} {
    dict set names $name 1
  }
}
close $list
if {[dict size $names] == 0} {
  error "no net of the change in $::env(CHANGES)"
}

set out [open $::env(OUT) w]
foreach name [lsort [dict keys $names]] {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "no net $name"
  }
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay]
    if {[llength $paths] == 0} {
      set slack untimed
    } else {
      set slack [format %.2f [get_property [lindex $paths 0] slack]]
    }
    dict set slacks $delay $slack
  }
  puts $out [format "%s\t%s\t%s\t%s\t%s" $::env(MODE) $::env(CORNER) $name [dict get $slacks max] [dict get $slacks min]]
}
close $out
