layout_checks_cts = placement clocked
layout_checks_route_global = placement
layout_checks_route_detail = placement routed antennas
layout_checks_eco = placement routed antennas
layout_checks_final = placement routed antennas power_grid timed

# clock tree and routing stages load both corners
$(foreach stage,$(backend_stages),$(eval build/pcx_slice/$(stage).odb: private layout_hook = tools/route_stage.tcl))
$(foreach stage,$(backend_stages),$(eval pcx_slice_$(stage)_INPUTS += tools/route_stage.tcl))

# the change on the routed slice loads the slow corner alone, with the same messages allowed
$(foreach target,rewired.odb routed_nets.def final.odb,$(eval $(ECO_SLICE)/$(target): private layout_hook = tools/route_stage.tcl))
# and so does release 1.4.2's change on release 1.4.1's changed slice
$(foreach target,rewired.odb branches.def final.odb,$(eval build/eco2/pcx_slice/$(target): private layout_hook = tools/route_stage.tcl))
