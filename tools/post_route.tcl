# hold and setup on extracted wires, each round routed and extracted again, a worse round taken back
# Repair aims at 9 ps of hold, and only at the ends that miss it. The kit's delay cells are freed for the call, as in
# the earlier stages.
# Sign-off read the SRAM data inputs 4.3 ps below the flow (h6), on long nets into the pins, so their clock pins take
# 4 ps more hold uncertainty for this repair alone. The final stage reads the constraints again.
set_clock_uncertainty -hold 12 [get_pins *u_ram/clk]
set delay_cells [get_lib_cells $hold_delay_cells]
unset_dont_use $delay_cells
repair_routed_timing -setup_margin 9 -hold_margin 9 -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
set_dont_use $delay_cells
