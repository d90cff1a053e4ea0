source [file join [file dirname [info script]] common.tcl]

# Worst setup and hold of the routed layout in one mode at one corner, each in a session of its own as sign-off times
# them: the libraries of that corner, the final parasitics, then the mode's constraints with the built trees.
# Environment besides the stage's: MODE, CORNER (SS or FF), SPEF_FILE, OUT.
read_libraries
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" $design $::env(MODE) $::env(CORNER) [worst_slack -max] [worst_slack -min]]
close $out
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2
