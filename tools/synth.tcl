set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
file mkdir $results

# libraries
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# design
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $design {*}$boxes {*}$::env(VERILOG_FILES)

# registers stay as written, so the netlist pairs with the rtl register by register
set_reset_inputs $::env(RESET_INPUTS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(NUM_CORES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# port budgets count from the registers' mean clock arrival, so the depth of the tree is not taken off the ports
set_clock_latency 0 [all_clocks]

synthesize -stages $results/stages

# reports
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_estimate -path_count 4 > $results/synth_estimate.txt
report_checks -path_count 20 -format end > $results/synth_ends.txt
report_checks -path_count 5 > $results/synth_paths.txt
report_check_types -violators > $results/synth_limits.txt
report_self_check > $results/synth_self_check.txt

write_netlist $results/synth.v
write_register_record $results/synth_registers.tsv
