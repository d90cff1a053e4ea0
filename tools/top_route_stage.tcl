# The top's clock tree and routing stages load the slow and the fast libraries together, with the slice's timing
# view at each corner. STA-1122, STA-1556, DRT-9890 and ANT-9700 pass for the reasons that route_stage.tcl gives.
# Each slice's slice_id pins are tied at the top, and the slice's timing model then warns that gates inside it may
# switch as one (STA-3793). The pins are static by design and no arc of the model starts from them.
# ring_access, test_mode and scan_en are held by case analysis, and repair leaves their nets alone (RSZ-9702). Each
# has a port buffer from the clock tree stage on, and all three are static in every mode. The core clock trunk to
# the slices is built by script and kept from the tree builder, which names each of its nets (CTS-9354). The
# crosstalk buffers stay off, as layout_stage.tcl gives the reason.
set ::design_settings {set_signoff_parts -noise_cures 0}

# Global routing balances the clock trees by their estimated arrivals. On the layer values alone the spine's tree read
# 56 ps later at FF than extraction then gave, and the slices' clk pins 38 ps later (w5), so that stage estimates from
# the kit's extraction rules.
set ::route_estimates "set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
check_run -allow {STA-1122 STA-1556 DRT-9890 ANT-9700 STA-3793 RSZ-9702 CTS-9354} $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
