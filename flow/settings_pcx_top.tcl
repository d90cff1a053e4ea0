# floorplan
set block_lefs {build/pcx_slice/pcx_slice.lef}
set block_libs {build/pcx_slice/pcx_slice_slow.lib}
set die_width 858.0
set die_height 286.0
set core_margin 0.27
set aspect_ratio 3:1
set utilization_target 65
set utilization_tolerance 6
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set slice_edge_band 0.1

# macros
set slice_master pcx_slice
set slice_rows {{u_slice0 u_slice1 u_slice2 u_slice3} {u_slice4 u_slice5 u_slice6 u_slice7}}
set slice_channel 10.0
set slice_margin 5.0
set spine_height 60.0
set macro_halo_x 5.0
set macro_halo_y 5.0
set sequencer_cells {u_sequencer.*}
set clock_mux_cell u_clock_mux.u_mux
set ring_station_cells {u_ring_node.*}

# pins
set pin_layer_horizontal_edge M3
set pin_layer_vertical_edge M4
set engine_ports {hull_* tess_*}
set ring_ports {ring_in ring_out ring_clk ring_rst_n}
set test_ports {scan_* test_mode ring_access}
set clock_ports {clk rst_n}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# clock entry
# The clk pin stands in the channel between slices 1 and 2, so its entry cell takes a patch of rows at the channel's
# north end, in the die margin. The ring clock's pin is reached by the east end zone's own rows.
set clock_entry_ports {clk ring_clk}
set clock_entry_master BUFx16f_ASAP7_75t_L
set clock_entry_reach 20.0
set clock_entry_rows {clk {423.972 282.15 434.016 285.66}}

# engine port buffers, in rows of the margins between the engine edges and the slices
set margin_row_gap 1.08
set engine_buffer_master BUFx4_ASAP7_75t_L
set engine_hold_slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set engine_hold_buffers {hull_valid* BUFx4_ASAP7_75t_R hull_* HB2xp67_ASAP7_75t_L}

# clock trunk
set clock_trunk_master BUFx16f_ASAP7_75t_L
set clock_column_master BUFx8_ASAP7_75t_L
set clock_trunk_delay_stages 1
# The slices' registers should lag the spine's by a few ps at FF and by about 30 ps at SS, as global routing estimates
# the trees from the kit's extraction rules. The engine inputs' hold at FF wants the slices early, and the engine
# outputs' hold and the credit inputs' setup at SS want them late. Release 1.0 (r30) balanced to -5 ps on plain layer
# values and came out of extraction at +4.8 ps at FF and +29.4 ps at SS. With the spine repeaters the plain values
# read the spine's tree 56 ps later than extraction and the slices' clk pins 38 ps later (w5). On the rules, w9 read
# +4.2 ps and extraction gave -0.8 ps.
# The trim aims at both corners, since a root picked for FF alone left the slices +44.8 ps late at SS once the clk pin
# had its entry cell (q1). The windows keep the credit inputs' setup at SS above +25.8 ps and their hold at SS and FF,
# and the engine outputs' hold at FF, above +4.3 ps, with about a ps to spare. On q2 the credit inputs read SS setup =
# SS lag + 1.8 ps and FF hold = 11.2 ps - FF lag, and the outputs FF hold = FF lag + 5.1 ps (q1: FF lag + 1.7 ps); on
# r32 the credit inputs read SS hold = 41.9 ps - SS lag. The trim masters are the trunk master and weaker ones no
# wider than it.
# Release 1.4's slice came with engine outputs 7 ps slower, and its top read the engine outputs' SS setup as 35.1 ps -
# SS lag, the credit inputs' SS setup as SS lag - 2.5 ps and their FF hold as 9.9 ps - FF lag, with extraction 3.7 ps
# above global routing at FF and 4.6 ps at SS (u6, u8). No lag then gives the 1.3 figures, and the windows aim at the
# middle: about 15 ps at SS and 4.5 ps at FF after extraction.
# Release 1.5's slice, with its reset input register higher up its tree and its spare flops on other scan enable
# nets, reads on l5 the credit inputs' SS setup as SS lag + 8.5 ps and their FF hold as 17.0 ps - FF lag, the engine
# outputs' FF hold as FF lag + 2.6 ps and their SS setup as 68.7 ps - SS lag. Those windows (+0.2 and +11.9 ps there)
# left 20.4 ps of setup and 2.8 ps of hold. The windows now hold the credit inputs' setup above 27.1 ps and every
# engine port's hold above 6.8 ps with about a ps to spare, with extraction reading the FF lag 2.4 ps below global
# routing (l6: +6.5 and +4.1 ps). Flat timing reads the credit inputs' SS setup as SS lag - 5.3 ps, and their FF hold
# and the engine outputs' FF hold as 17.4 ps - FF lag and FF lag - 1.4 ps (l12, at +22.8 and +7.9 ps), so no FF lag
# gives both 8.1 ps of hold there. An SS window of 27 to 32 ps was out of the trim's reach with the FF window, and
# its best pair left the lag at +8.1 and +22.0 ps and less setup at the top (l13). With the reset input register one
# level up the slice's tree the trim could not reach the FF window with an SS window of 22 to 30 ps, and left the top
# 1.5 ps of hold on the credit inputs (l16, +15.0 and +21.0 ps); with the SS window opened down to 12 ps it left
# +5.1 ps of hold and +20.0 ps of setup at the top, and flat timing +15.8 and +9.1 ps (l17, +12.8 and +16.9 ps).
set slice_clock_file build/pcx_slice/clock_insertion.tcl
set slice_clock_lag_windows {fast {7.5 10.0} slow {12.0 30.0}}
set clock_balance_stages 3
# The RVT ones add more delay at SS for their delay at FF, which widens the lags' reach between the corners: with
# the spare cells in, the spine's tree grew 5 to 10 ps less from FF to SS than release 1.3's (runs u5 to u7).
set clock_trim_masters {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_R
  BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# slice outputs with a 150 ps share inside the slice, and the share above which the top buffers them at the pin
set slice_output_budget_pins {/(xbar_out_|head_|egress_)}
set slice_output_share_limit 145.0
set slice_output_buffer BUFx4_ASAP7_75t_R

# spine repeaters, from the slice pins of the spine wires toward the die centre
set spine_wire_pins {^(xbar_out|xbar_in|head|pop|egress)_}
set spine_repeater_master BUFx12f_ASAP7_75t_L
set spine_repeater_distance 200.0
set spine_repeater_min_length 120.0
set spine_lane 8.0
set spine_m2_adjustment 0.8

# power grid
set supply_pin_layer M9
set strap_pitch 5.4
set upper_strap_pitch 25.0

# placement
# Placement prices signal wires as M4 in place of the platform's mean (32.3 ohm/um, 0.173 fF/um). On w1, the long top
# wires that repair had cut came out of extraction at 18.9 to 20.1 ohm/um and 0.158 to 0.173 fF/um of their
# placement length, against M4's 20.3 ohm/um and 0.189 fF/um.
set place_density 0.60
set signal_wire_layer M4
# The longest wire that a BUFx12f_ASAP7_75t_L drives on M4 within 256 ps of slew, the limit less the 20% that repair
# keeps in hand at global routing. Shorter cuts add buffers that no limit asks for, most on the scan and ring wires.
set max_wire_length 230
set pinned_inputs {}

# scan
set scan_core_clock u_clock_mux.u_mux/Y
set scan_core_bits {72 73 74 75}
set scan_ring_clock ring_clk
set scan_ring_bits {76}
set scan_east_bits {74 75 76}
set scan_sync_first_stage {*stage1*}
set scan_band_height 1.08
set scan_enable_fanout 48
set slice_scan_chains 9

# hold repair keeps to buffers at the top
set hold_delay_cells {}
set input_hold_guard {}

# closing repair on extracted wires
# Sign-off read hold 4.4 ps below the router on a scan input of slice 7 (e22: +2.2 there, -2.2 in sign-off) and slew
# 15% over it on a 255 um net driven by a BUFx5 (368 ps at SS against the 320 ps limit), so hold and slew keep a
# margin. The top's port delays count, in flat timing, from the mean arrival over every register of both levels, about
# 11 ps ahead of the top's own registers, so setup aims 30 ps over: without that scan_out[24] (slice 2's chain 6,
# 380 um to the west edge) met here and missed by 12.8 ps flat.
set eco_setup_margin 30
set eco_hold_margin 7.8
set eco_hold_setup_margin 0
set eco_pin_hold_uncertainty {}
set eco_slew_margin 15
set eco_keep_scan_enable 1
set eco_rounds 3
set eco_hold_trim 0
# slice inputs held to their budgets (constraints/pcx_slice_func.sdc) with a margin, ps, and the masters that the
# buffers and inverters on a path over its budget take
set eco_input_budgets {{hull_valid hull_data[*] hull_tag[*]} 460 {pop_valid pop_cull pop_dest[*]} 600
  {xbar_in_valid xbar_in_data[*]} 600 tess_credit 638}
set eco_budget_margin 4
set eco_budget_masters {BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f INVx1 INVx4 INVx2 INVx4
  INVx3 INVx4}

# spare cells
# As in the slice, with the west end zone kept clear: it holds only the ports and their buffers.
set spare_pitch 28.0
set spare_build_reach 16.5
set spare_clearance 1.0
set spare_keepouts {{0.0 0.0 53.928 286.0}}
set spare_clocks [list $scan_core_clock $scan_ring_clock]
set spare_tie TIELOx1_ASAP7_75t_R
set spare_gates {
  inv INVx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  hold HB1xp67_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flop_count 2
