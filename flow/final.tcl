source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The database, DEF and netlist are written ahead of extraction, which would drop the router's patches.
save_stage

# extraction as sign-off's, from the DEF just written
read_signoff_parasitics $::env(STAGE_DEF) [file rootname $::env(STAGE_OUTPUT)].spef

# timing on extracted wires
foreach corner {slow fast} {
  puts "corner $corner"
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
# at the top, the slices' clock lag against the spine's on these parasitics, as global routing balanced it on estimates
if {$design eq "pcx_top"} {
  source [file join [file dirname [info script]] top_nets.tcl]
  source $slice_clock_file
  report_balance
}
report_slack
report_stage
