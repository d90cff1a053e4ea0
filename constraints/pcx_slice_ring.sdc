# clocks
# the top's mux feeds the ring clock to clk, but this port stays a clock of its own
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# no scan shifting in ring access
set_case_analysis 0 [get_ports scan_en]
# clock gates run on their enables in ring access
set_case_analysis 0 [get_ports test_mode]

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

# hull stage
# The engine ports leave the top 60 ps on the setup side, for its port buffer (up to 38 ps at SS) and for the
# difference between this slice's mean clock arrival and the top's, from which the die port delays count. On the
# hold side the inputs leave 5 ps and the outputs 20 ps. At FF the top's buffer puts every engine input at least
# 4.9 ps after the mean, where 20 ps had cost the credit input three hold buffers and 108 ps of setup at SS, while
# an output with 5 ps reached its die port 9.7 ps early, since the top clocks the slices ahead of its own registers.
set top_share 60
set input_hold_share 5
set output_hold_share 20
set hull_in [get_ports {hull_valid hull_data[*] hull_tag[*]}]
set_input_delay {*}$core -max [expr {400 + $top_share}] $hull_in
set_input_delay {*}$core -min [expr {-$input_hold_share}] $hull_in
set_output_delay {*}$core -max [expr {400 + $top_share}] [get_ports hull_ready]
set_output_delay {*}$core -min [expr {-$output_hold_share}] [get_ports hull_ready]

# tessellator
set tess_out [get_ports {tess_valid tess_data[*]}]
set_output_delay {*}$core -max [expr {578 + $top_share}] $tess_out
set_output_delay {*}$core -min [expr {-$output_hold_share}] $tess_out
set_input_delay {*}$core -max [expr {578 + $top_share}] [get_ports tess_credit]
set_input_delay {*}$core -min [expr {-$input_hold_share}] [get_ports tess_credit]

# spine
set spine_out [get_ports {head_valid head_tag[*] head_cull head_work[*] xbar_out_valid xbar_out_dest[*] xbar_out_data[*] egress_free egress_taken}]
set_output_delay {*}$core -max 712 $spine_out
set_output_delay {*}$core -min 0 $spine_out
set spine_in [get_ports {pop_valid pop_cull pop_dest[*] xbar_in_valid xbar_in_data[*]}]
set_input_delay {*}$core -max 600 $spine_in
set_input_delay {*}$core -min 0 $spine_in

# core reset
# One pipeline at the spine centre resets all eight slices, and its wire to a corner slice took 604 ps in flat timing.
# The slice registers the reset right behind its pin, so the reset gets the larger share outside.
set_input_delay {*}$core -max 700 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan ports carry data only in shift, and take the spine's budgets here so that no endpoint is left untimed
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 600 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 712 $core_chain_ends
set_output_delay {*}$core -min 0 $core_chain_ends
set_input_delay {*}$ring -max 3000 [get_ports scan_in[8]]
set_input_delay {*}$ring -min 0 [get_ports scan_in[8]]
set_output_delay {*}$ring -max 3000 [get_ports scan_out[8]]
set_output_delay {*}$ring -min 0 [get_ports scan_out[8]]

# ring
set ring_inputs [get_ports {ring_in[*] ring_rst_n}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 [get_ports ring_out[*]]
set_output_delay {*}$ring -min 0 [get_ports ring_out[*]]

# slice_id is tied at the top, so one clock serves both domains that read it. Its short delay keeps the path into
# the ring station, counted from the mean clock arrival, inside the bound of the clock crossing.
set_input_delay {*}$core -max 100 [get_ports slice_id[*]]
set_input_delay {*}$core -min 0 [get_ports slice_id[*]]

# ring handshake
# clk and ring_clk are asynchronous. Each crossing enters a two-flop synchronizer or a holding register that stays
# still until a synchronized request or acknowledge, so it is bounded by the shorter period and has no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the bound of the crossing from the ring clock, for the same reason
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
