# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
# ring_access is held low, which shuts the mux's ring_clk input, but the timer does not follow a constant through
# the other input of the AND-OR cell, so that arc is cut by hand
set_disable_timing -from B1 -to Y [get_cells u_clock_mux.u_mux]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the core network runs from clk
set_case_analysis 0 [get_ports ring_access]
# no scan shifting in functional operation
set_case_analysis 0 [get_ports scan_en]
# clock gates run on their enables in functional operation
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM has one typical view for every corner, so it takes 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# hull stages
set hull_in [get_ports {hull_valid[*] hull_data[*] hull_tag[*]}]
set_input_delay {*}$core -max 400 $hull_in
set_input_delay {*}$core -min 0 $hull_in
set_output_delay {*}$core -max 400 [get_ports hull_ready[*]]
set_output_delay {*}$core -min 0 [get_ports hull_ready[*]]

# tessellators
set tess_out [get_ports {tess_valid[*] tess_data[*]}]
set_output_delay {*}$core -max 578 $tess_out
set_output_delay {*}$core -min 0 $tess_out
set_input_delay {*}$core -max 578 [get_ports tess_credit[*]]
set_input_delay {*}$core -min 0 [get_ports tess_credit[*]]

# ring
set_input_delay {*}$ring -max 2500 [get_ports ring_in[*]]
set_input_delay {*}$ring -min 0 [get_ports ring_in[*]]
set_output_delay {*}$ring -max 2500 [get_ports ring_out[*]]
set_output_delay {*}$ring -min 0 [get_ports ring_out[*]]

# scan chains
# Scan ports carry data only in shift. Here they keep a short outside delay, so that no endpoint is left untimed.
# Chain 8 of every slice and the top's chain 76 shift on the ring clock.
set ring_chains {8 17 26 35 44 53 62 71 76}
for {set bit 0} {$bit < 77} {incr bit} {
  set chain_clock [expr {$bit in $ring_chains ? $ring : $core}]
  set_input_delay {*}$chain_clock -max 100 [get_ports scan_in\[$bit\]]
  set_input_delay {*}$chain_clock -min 0 [get_ports scan_in\[$bit\]]
  set_output_delay {*}$chain_clock -max 100 [get_ports scan_out\[$bit\]]
  set_output_delay {*}$chain_clock -min 0 [get_ports scan_out\[$bit\]]
}

# raw resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asynchronous and enter two-flop synchronizers, so each is bounded by its own clock's period
# and has no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on an asynchronous reset, see above
set_false_path -hold -from [get_ports rst_n]
# bound of the raw ring reset, for the same reason
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check on an asynchronous reset, see above
set_false_path -hold -from [get_ports ring_rst_n]

# ring handshake
# clk and ring_clk are asynchronous. Each crossing enters a two-flop synchronizer or a holding register that stays
# still until a synchronized request or acknowledge, so it is bounded by the shorter period and has no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the bound of the crossing from the ring clock, for the same reason
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
