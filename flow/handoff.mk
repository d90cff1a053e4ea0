# views of the top for the chip, written like the slice's: abstract, and one timing view a corner, each alone
top_view_env = DESIGN_NAME=pcx_top STAGE_INPUT=$(TOP)/final.odb LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" \
  BLOCK_LEFS=$(SLICE)/pcx_slice.lef

$(TOP)/views.sdc: constraints/pcx_top_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP)/pcx_top.lef: $(TOP)/final.odb flow/abstract.tcl
	$(top_view_env) BLOCK_LIBS=$(SLICE)/pcx_slice_slow.lib LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB)" VIEW=$@ \
	  $(PNR) -exit flow/abstract.tcl > $(TOP)/abstract.log 2>&1 || $(call log_tail,$(TOP)/abstract.log)

$(TOP)/pcx_top_%.lib: $(TOP)/final.odb $(TOP)/views.sdc $(SLICE)/pcx_slice_%.lib flow/timing_view.tcl
	$(top_view_env) BLOCK_LIBS=$(SLICE)/pcx_slice_$*.lib LIB_FILES="$(corner_libs_$*) $(SRAM_LIB)" \
	  SDC_FILE=$(TOP)/views.sdc SPEF_FILE=$(TOP)/final.spef VIEW=$@ \
	  $(PNR) -exit flow/timing_view.tcl > $(TOP)/view_$*.log 2>&1 || $(call log_tail,$(TOP)/view_$*.log)

.PHONY: pcx_top-views
pcx_top-views: $(TOP)/pcx_top.lef $(foreach corner,slow typical fast,$(TOP)/pcx_top_$(corner).lib)

# hand-off: layout, abstract, timing views, netlist, parasitics and constraints of both levels, the floorplans with
# their pins, and the flat timing reports
HANDOFF := build/handoff
handoff_level = python3 scripts/check_floorplan.py build/$(1)/pins.def --stage pins && mkdir -p $(HANDOFF)/$(1) && \
  cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib $(HANDOFF)/$(1)/ && \
  cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v && \
  cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef && \
  cp build/$(1)/pins.def $(HANDOFF)/$(1)/$(1)_floorplan.def && \
  cp constraints/$(1)_func.sdc constraints/$(1)_ring.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/

.PHONY: handoff
handoff: $(SLICE)/final.gds pcx_slice-views $(TOP)/final.gds pcx_top-views flat-timing
	rm -rf $(HANDOFF)
	$(call handoff_level,pcx_slice)
	$(call handoff_level,pcx_top)
	mkdir -p $(HANDOFF)/flat
	cp $(FLAT)/*.rpt $(HANDOFF)/flat/
