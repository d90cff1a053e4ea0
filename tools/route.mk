layout_checks_cts = placement clocked
layout_checks_route_global = placement
layout_checks_route_detail = placement routed antennas
layout_checks_final = placement routed antennas power_grid timed

# clock tree and routing stages load both corners
$(foreach stage,cts route_global route_detail final,$(eval build/pcx_slice/$(stage).odb: private layout_hook = tools/route_stage.tcl))

# repair on extracted wires after detailed routing
pcx_slice_route_detail_INPUTS += tools/post_route.tcl
build/pcx_slice/route_detail.odb: private export POST_ROUTE_TCL = tools/post_route.tcl
$(foreach stage,cts route_global route_detail final,$(eval pcx_slice_$(stage)_INPUTS += tools/route_stage.tcl))
