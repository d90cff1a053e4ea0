# hold and setup on extracted wires, as post_route.tcl does, with the scan enable tree and the engine port nets kept
source [file join $flow_dir top_nets.tcl]
set kept_nets [scan_enable_nets]
hold_nets $kept_nets
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
# Sign-off read hold 4.4 ps below this session on a scan input of slice 7 (e22: +2.2 here, -2.2 there) and slew 15%
# over it on a 255 um net driven by a BUFx5 (368 ps at SS against the 320 ps limit), so both repairs keep a margin.
set margins [list -hold_margin 6 -design_args {-slew_margin 15}]
repair_routed_timing {*}$margins -extract_args $extraction

# The top's port delays count, in flat timing, from the mean arrival over every register of both levels, which sits
# about 11 ps ahead of the top's own registers that this session counts from. A second repair aims 30 ps over and
# takes any gain. Without it scan_out[24] (slice 2's chain 6, 380 um to the west edge) met here and missed by 12.8 ps
# flat. Asked for at once, the margin stopped after one round and left 7.3 ps of that miss.
repair_routed_timing -setup_margin 30 {*}$margins -all_gains -extract_args $extraction
release_nets $kept_nets
