backend_stages = cts route_global route_detail eco final
pcx_slice_STAGES += $(backend_stages)

# the SRAM has one view, so the fast corner reads it again under another library name
fast_macro_lib = $(SLICE)/fast/$(SRAM).lib
$(fast_macro_lib): $(SRAM_LIB)
	@mkdir -p $(@D)
	sed 's/^library *( *$(SRAM) *)/library ($(SRAM)_fast)/' $< > $@

$(foreach stage,$(backend_stages),$(eval pcx_slice_$(stage)_INPUTS = $(call layout_settings,pcx_slice) flow/corners.tcl flow/extract.tcl $(fast_macro_lib)))
$(foreach stage,$(backend_stages),$(eval $(SLICE)/$(stage).odb: private export FAST_MACRO_LIB_FILES = $(fast_macro_lib)))
pcx_slice_cts_INPUTS += flow/scan_reorder.tcl
pcx_slice_eco_INPUTS += scripts/eco_changes.py scripts/cell_kinds.py
include tools/route.mk tools/simulation.mk

# gds: the kit's cell layouts merged into the routed design, cells kept as instances
CELL_GDS_FILES := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(SLICE)/final.gds: $(SLICE)/final.odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def=$(SLICE)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(SC_LEF_FILES) $(SRAM_LEF)" -rd gds="$(CELL_GDS_FILES)" -rd empty_allowed=$(SRAM) \
	  -rd out=$@ > $(SLICE)/final_gds.log 2>&1 || { tail -n 20 $(SLICE)/final_gds.log; false; }

# views for the top: abstract, and one timing view for each corner, each from a session with that corner alone
view_env = DESIGN_NAME=pcx_slice STAGE_INPUT=$(SLICE)/final.odb LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)"

$(SLICE)/pcx_slice.lef: $(SLICE)/final.odb flow/abstract.tcl scripts/abstract_pins.py
	$(view_env) LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB)" VIEW=$@ \
	  $(PNR) -exit flow/abstract.tcl > $(SLICE)/abstract.log 2>&1 || $(call log_tail,$(SLICE)/abstract.log)
	python3 scripts/abstract_pins.py $@ >> $(SLICE)/abstract.log

corner_libs_slow = $(SLOW_LIB_FILES)
corner_libs_typical = $(TYPICAL_LIB_FILES)
corner_libs_fast = $(FAST_LIB_FILES)

$(SLICE)/pcx_slice_%.lib: $(SLICE)/final.odb $(SLICE)/views.sdc flow/timing_view.tcl
	$(view_env) LIB_FILES="$(corner_libs_$*) $(SRAM_LIB)" SDC_FILE=$(SLICE)/views.sdc SPEF_FILE=$(SLICE)/final.spef VIEW=$@ \
	  $(PNR) -exit flow/timing_view.tcl > $(SLICE)/view_$*.log 2>&1 || $(call log_tail,$(SLICE)/view_$*.log)

.PHONY: pcx_slice-gds pcx_slice-views
pcx_slice-gds: $(SLICE)/final.gds
pcx_slice-views: $(SLICE)/pcx_slice.lef $(foreach corner,slow typical fast,$(SLICE)/pcx_slice_$(corner).lib)

# the slice's mean register clock arrival at SS and FF, which the top balances its own registers against
$(SLICE)/clock_insertion.tcl: $(SLICE)/final.odb flow/clock_insertion.tcl flow/corners.tcl $(fast_macro_lib)
	$(view_env) LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB)" FAST_MACRO_LIB_FILES=$(fast_macro_lib) \
	  SDC_FILE=constraints/pcx_slice_func.sdc SPEF_FILE=$(SLICE)/final.spef OUTPUT=$@ \
	  $(PNR) -exit flow/clock_insertion.tcl > $(SLICE)/clock_insertion.log 2>&1 || $(call log_tail,$(SLICE)/clock_insertion.log)

# routed picture
# Signal wires are shown on M3 and M4 with the pins, and the straps are laid over them, because the wires of M5
# and M6 would hide the straps and the SRAM pin edges.
.PHONY: pcx_slice-route_picture pcx_slice-doc_picture
pcx_slice-route_picture: $(SLICE)/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/final.def IMAGE=$(SLICE)/final_wires.png GRID_IMAGE=$(SLICE)/final_grid.png \
	  SHOW_WIRES=1 HIDE_LAYERS="M1 M2 M5 M6" openroad -exit flow/picture.tcl > $(SLICE)/final_picture.log 2>&1
	magick $(SLICE)/final_wires.png \( $(SLICE)/final_grid.png -transparent black \) -compose over -composite \
	  $(SLICE)/final.png

# the specification's picture, reduced
pcx_slice-doc_picture: pcx_slice-route_picture
	magick $(SLICE)/final.png -resize 1200x -colors 256 PNG8:doc/images/pcx_slice.png

# gate-level checks of the routed slice in the simulator: every scan chain shifted, control outputs known after reset
.PHONY: scan-shift-slice reset-slice
scan-shift-slice: $(SLICE)/final.odb
	SIMULATE="$(GATE_SIM)" python3 scripts/scan_shift.py --netlist $(SLICE)/final.v --chains $(SLICE)/scan_chains.txt \
	  --work $(SLICE)/scan_shift
reset-slice: $(SLICE)/final.odb
	SIMULATE="$(GATE_SIM)" python3 scripts/reset_check.py --netlist $(SLICE)/final.v --work $(SLICE)/reset

# worst setup and hold of each level in every mode at SS and FF, a session each, for comparison with sign-off's
# figures (scripts/timing_agreement.py)
FINAL_TIMING_MODES := func ring shift
corner_role_SS = slow
corner_role_FF = fast
final_timing_env_pcx_slice = LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" BLOCK_LEFS= BLOCK_LIBS=
final_timing_env_pcx_top = LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" BLOCK_LEFS=$(SLICE)/pcx_slice.lef \
  BLOCK_LIBS=$(SLICE)/pcx_slice_$(corner_role_$(3)).lib
final_timing_run = mkdir -p build/$(1)/final_timing && DESIGN_NAME=$(1) STAGE_INPUT=build/$(1)/final.odb \
  $(call final_timing_env_$(1),$(1),$(2),$(3)) LIB_FILES="$(corner_libs_$(corner_role_$(3))) $(SRAM_LIB)" \
  SPEF_FILE=build/$(1)/final.spef SDC_FILE=constraints/$(1)_$(2).sdc MODE=$(2) CORNER=$(3) NUM_CORES=2 \
  OUT=build/$(1)/final_timing/$(2)_$(3).tsv $(PNR) -exit flow/final_timing.tcl > build/$(1)/final_timing/$(2)_$(3).log 2>&1

build/%/final_timing.tsv: build/%/final.odb flow/final_timing.tcl
	@rm -f build/$*/final_timing/*.tsv
	@pids=""; $(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,SS FF,{ $(call final_timing_run,$*,$(mode),$(corner)); } & pids="$$pids $$!";)) \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for part in $(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,SS FF,$(mode)_$(corner))); do \
	  test -s build/$*/final_timing/$$part.tsv || { echo "final timing $$part: no result"; tail -n 20 build/$*/final_timing/$$part.log; failed=1; }; \
	done; test $$failed -eq 0
	cat $(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,SS FF,build/$*/final_timing/$(mode)_$(corner).tsv)) > $@
$(TOP)/final_timing.tsv: $(SLICE)/pcx_slice_slow.lib $(SLICE)/pcx_slice_fast.lib
