# floorplan
set block_lefs {}
set block_libs {}
set die_width 180.036
set die_height 108.0
set core_margin 0.27
set aspect_ratio 5:3
set utilization_target 54
set utilization_tolerance 6
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# macros
set sram_master fakeram7_64x256
set sram_west_column {*u_west*}
set sram_east_column {*u_east*}
set macro_halo_x 4.0
set macro_halo_y 2.0

# the two srams of a column stand 20 M4 tracks apart, because abutting pin edges left router shorts at the seam
set sram_gap 0.96

# pins
set pin_layer_horizontal_edge M3
set pin_layer_vertical_edge M4
set engine_edge top
set crossbar_edge bottom
set ring_edge right
set engine_ports {hull_* tess_*}
set crossbar_ports {head_* pop_* xbar_* egress_* clk rst_n scan_* test_mode}
set ring_ports {ring_* slice_id*}
set crossbar_pin_pitch 0.36

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set supply_pin_layer M6
set strap_pitch 5.4

# placement
set place_density 0.60
set max_wire_length 150
set pinned_inputs {tess_credit}
set pinned_input_reach 1.5
set pinned_input_limit 4

# hold repair
# The kit's delay cells are barred with the other xp cells, and hold repair alone may use them. One of them gives the
# delay of a chain of two or three buffers.
set hold_delay_cells {*/HB*xp67_ASAP7_75t_*}
# The top times its engine inputs' hold against this slice's view, with its own port buffer and no repair of its own
# on those nets. Repaired to the slice's margin alone, the hull inputs left the top -4.6 ps at FF (i1), so their first
# registers take 12 ps more hold uncertainty in repair, about the excess that b28 had there.
set input_hold_guard {{hull_valid hull_data[*] hull_tag[*]} 20 tess_credit 14}

# clock tree and port buffers
# The register behind rst_n takes the level of the tree that leaves its setup and hold the most room over these
# margins, the slice's setup and hold aims with 2 ps for the difference between placement's estimate and extraction.
set reset_input_register {core_rst_n$_DFF_P_}
set reset_input_margins {15.3 11.0}
set reset_input_master SDFHx4_ASAP7_75t_R
# sign-off holds a port register within 5% of the period of the mean arrival (44.45 ps), and routing moves it a few ps
set reset_input_skew 38.0
set port_delay_cells {tess_credit HB4xp67_ASAP7_75t_R}
set pinned_input_masters {SDFH* SDFHx1_ASAP7_75t_L AND2* AND2x2_ASAP7_75t_L}

# scan
set scan_core_clock clk
set scan_core_bits {0 1 2 3 4 5 6 7}
set scan_ring_clock ring_clk
set scan_ring_bits {8}
set scan_sync_first_stage {*stage1*}
set scan_band_height 1.08
set scan_enable_fanout 48
# the chains are reordered by clock leaf after the tree, which writes the chain list
set scan_reorder_after_tree 1

# closing repair on extracted wires
# Repair aims at 9 ps of setup and 9.5 ps of hold, and keeps 9 ps of setup while it mends hold. A setup aim of 15 ps
# sized up the hull inputs' port buffers, and their pin capacitance (3.2 fF on hull_data[61] against 0.35) slowed the
# top's engine buffers into the hull inputs' budget (l4, l8). The stage reads parasitics extracted as sign-off extracts
# them, so no pin takes more hold uncertainty for a difference of extraction (the SRAM clock pins took 12 ps in place
# of 8 up to release 1.1, when the router's extraction read the SRAM data inputs 4.3 ps above sign-off, h6).
set eco_setup_margin 9
set eco_hold_margin 9.5
set eco_hold_setup_margin 9
set eco_pin_hold_uncertainty {}
set eco_slew_margin 0
set eco_keep_scan_enable 0
set eco_rounds 3
# hold buffers on paths short of the setup aim may take any of these masters
set eco_hold_trim 1
set eco_hold_trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R}

# spare cells
# Clusters stand on a 28 um lattice over the rows and are built with every register within 16.5 um of a spare flop
# of its clock. Placement after the stage moved registers up to 3.0 um further from their nearest spare flop, so the
# build reach leaves 3.5 um of the specified 20 um.
set spare_pitch 28.0
set spare_build_reach 16.5
set spare_clearance 1.0
set spare_keepouts {}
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
