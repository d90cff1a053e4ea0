layout_settings = flow/common.tcl flow/settings_$(1).tcl

pcx_slice_STAGES = floorplan macros pins taps scan_swap pdn place_global scan_stitch place_detail spares
pcx_slice_macros_SCRIPT = flow/macros_pcx_slice.tcl
pcx_slice_pins_SCRIPT = flow/pins_pcx_slice.tcl
pcx_slice_pdn_SCRIPT = flow/pdn_pcx_slice.tcl
$(foreach stage,$(pcx_slice_STAGES),$(eval pcx_slice_$(stage)_INPUTS = $(call layout_settings,pcx_slice)))

pcx_top_STAGES = floorplan macros pins taps clock_entry port_buffers clock_trunk scan_swap pdn spine_repeaters place_global scan_stitch \
  place_detail spares
pcx_top_macros_SCRIPT = flow/macros_pcx_top.tcl
pcx_top_pins_SCRIPT = flow/pins_pcx_top.tcl
pcx_top_taps_SCRIPT = flow/taps_pcx_top.tcl
pcx_top_port_buffers_SCRIPT = flow/port_buffers_pcx_top.tcl
pcx_top_clock_trunk_SCRIPT = flow/clock_trunk_pcx_top.tcl
pcx_top_pdn_SCRIPT = flow/pdn_pcx_top.tcl
pcx_top_spine_repeaters_SCRIPT = flow/spine_repeaters_pcx_top.tcl
pcx_top_place_global_SCRIPT = flow/place_global_pcx_top.tcl
pcx_top_place_detail_SCRIPT = flow/place_detail_pcx_top.tcl
$(foreach stage,$(pcx_top_STAGES),$(eval pcx_top_$(stage)_INPUTS = $(call layout_settings,pcx_top)))
pcx_top_floorplan_INPUTS += build/pcx_slice/pcx_slice.lef build/pcx_slice/pcx_slice_slow.lib
pcx_top_place_global_INPUTS += flow/top_nets.tcl
pcx_top_place_detail_INPUTS += flow/top_nets.tcl
pcx_top_PICTURE_LEFS = build/pcx_slice/pcx_slice.lef

# a placement seed other than the default one rebuilds from global placement on
pcx_slice_place_global_WORDS = $(if $(PLACE_SEED),seed $(PLACE_SEED))
pcx_top_place_global_WORDS = $(pcx_slice_place_global_WORDS)

# pictures of a placed level: cells, pins and blockages, and estimated congestion
.PHONY: pcx_slice-pictures pcx_top-pictures
pcx_slice-pictures pcx_top-pictures: %-pictures: build/%/spares.odb
	QT_QPA_PLATFORM=offscreen DEF=build/$*/spares.def IMAGE=build/$*/spares.png \
	  HEATMAP_IMAGE=build/$*/spares_congestion.png EXTRA_LEFS="$($*_PICTURE_LEFS)" \
	  openroad -exit flow/picture.tcl > build/$*/pictures.log 2>&1

# timing and overflow of a trial global route on the placed level
.PHONY: pcx_slice-place_report pcx_top-place_report
pcx_slice-place_report pcx_top-place_report: %-place_report: build/%/spares.odb
	DESIGN_NAME=$* STAGE_INPUT=build/$*/spares.odb SDC_FILE=$($*_SDC) \
	  LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB)" LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" \
	  $(PNR) -exit flow/place_report.tcl > build/$*/place_report.log 2>&1 || { tail -n 40 build/$*/place_report.log; false; }
