# hold and setup on extracted wires, each round routed and extracted again, a worse round taken back
repair_routed_timing -hold_margin 2 -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
