# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every flop shifts
set_case_analysis 1 [get_ports scan_en]
# clock gates stay open while shifting
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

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

# Every port has 6 ns outside in shift, which leaves the top 2 ns beside the die ports' 4 ns for the scan wires from
# the end zones. The engine ports keep the hold margins of the functional modes.
set outside 6000
set input_hold_share 5
set output_hold_share 20

# engine ports
set engine_inputs [get_ports {hull_valid hull_data[*] hull_tag[*] tess_credit}]
set_input_delay {*}$core -max $outside $engine_inputs
set_input_delay {*}$core -min [expr {-$input_hold_share}] $engine_inputs
set engine_outputs [get_ports {hull_ready tess_valid tess_data[*]}]
set_output_delay {*}$core -max $outside $engine_outputs
set_output_delay {*}$core -min [expr {-$output_hold_share}] $engine_outputs

# spine ports
set core_inputs [get_ports {pop_valid pop_cull pop_dest[*] xbar_in_valid xbar_in_data[*] rst_n}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {head_valid head_tag[*] head_cull head_work[*] xbar_out_valid xbar_out_dest[*] xbar_out_data[*] egress_free egress_taken}]
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# core chains
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $outside $core_chains
set_input_delay {*}$core -min 0 $core_chains
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $outside $core_chain_ends
set_output_delay {*}$core -min 0 $core_chain_ends

# ring ports and chain
set ring_inputs [get_ports {ring_in[*] ring_rst_n scan_in[8]}]
set_input_delay {*}$ring -max $outside $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] scan_out[8]}]
set_output_delay {*}$ring -max $outside $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# slice_id is tied at the top, so one clock serves both domains that read it
set_input_delay {*}$core -max $outside [get_ports slice_id[*]]
set_input_delay {*}$core -min 0 [get_ports slice_id[*]]

# ring handshake
# clk and ring_clk are asynchronous. Each crossing enters a two-flop synchronizer or a holding register that stays
# still until a synchronized request or acknowledge, so it is bounded by the period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the bound of the crossing from the ring clock, for the same reason
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
