source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The database, DEF and netlist are written ahead of extraction, which would drop the router's patches.
save_stage

# extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
read_spef $spef

# timing on extracted wires
foreach corner {slow fast} {
  puts "corner $corner"
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
report_slack
report_stage
