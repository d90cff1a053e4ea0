# hold and setup on extracted wires, as post_route.tcl does, with the scan enable tree and the engine port nets kept
source [file join $flow_dir top_nets.tcl]
set kept_nets [concat [scan_enable_nets] [engine_port_nets]]
hold_nets $kept_nets
repair_routed_timing -hold_margin 2 -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
release_nets $kept_nets
