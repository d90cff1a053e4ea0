layout_checks_cts = placement clocked
layout_checks_route_global = placement
layout_checks_route_detail = placement routed antennas
layout_checks_eco = placement routed antennas
layout_checks_final = placement routed antennas power_grid timed

# clock tree and routing stages load both corners
$(foreach stage,$(backend_stages),$(eval build/pcx_slice/$(stage).odb: private layout_hook = tools/route_stage.tcl))
$(foreach stage,$(backend_stages),$(eval pcx_slice_$(stage)_INPUTS += tools/route_stage.tcl))

