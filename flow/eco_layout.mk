# The change of release 1.4.1 on release 1.4's routed slice: spare cells rewired, the changed nets routed in a session
# of their own with every other wire held, their wiring spliced into the rewired layout, and the slice's GDS and views
# written from the result. The top's database stays as it is.
ECO_SLICE := build/eco/pcx_slice
eco_env = DESIGN_NAME=pcx_slice RESULTS_DIR=$(ECO_SLICE) SDC_FILE=constraints/pcx_slice_func.sdc \
  LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB)" LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" ECO_TAPS=$(ECO_SLICE)/taps.tcl \
  ECO_ROUTE_NETS=$(ECO_SLICE)/route_nets.txt
layout_checks_spare_change =
layout_checks_spare_route =
layout_checks_spare_final = placement routed antennas power_grid

$(ECO_SLICE)/taps.tcl: $(SLICE)/final.odb scripts/eco_taps.py
	@mkdir -p $(@D)
	python3 scripts/eco_taps.py $(SLICE)/final.v --def $(SLICE)/final.def \
	  $(foreach lib,$(SLOW_LIB_FILES) $(SRAM_LIB),--liberty $(lib)) --out $@ > $(ECO_SLICE)/taps.log 2>&1 \
	  || $(call log_tail,$(ECO_SLICE)/taps.log)

$(ECO_SLICE)/rewired.odb: $(SLICE)/final.odb $(ECO_SLICE)/taps.tcl flow/spare_change.tcl $(call layout_settings,pcx_slice)
	$(eco_env) STAGE_INPUT=$(SLICE)/final.odb STAGE_OUTPUT=$@ STAGE_DEF=$(@:.odb=.def) STAGE_VERILOG=$(@:.odb=.v) \
	  $(call layout_run,flow/spare_change.tcl,$(@:.odb=),spare_change)

$(ECO_SLICE)/routed_nets.def: $(ECO_SLICE)/rewired.odb flow/spare_route.tcl
	$(eco_env) STAGE_INPUT=$(ECO_SLICE)/rewired.def STAGE_OUTPUT=$@ \
	  $(call layout_run,flow/spare_route.tcl,$(@:.def=),spare_route)

$(ECO_SLICE)/spliced.def: $(ECO_SLICE)/routed_nets.def scripts/def_splice.py
	python3 scripts/def_splice.py $(ECO_SLICE)/rewired.def $< --nets $(ECO_SLICE)/route_nets.txt --out $@

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/spliced.def flow/spare_final.tcl
	$(eco_env) STAGE_INPUT=$< STAGE_OUTPUT=$@ STAGE_DEF=$(@:.odb=.def) STAGE_VERILOG=$(@:.odb=.v) \
	  $(call layout_run,flow/spare_final.tcl,$(@:.odb=),spare_final)

# masks: the change may touch M1 to M4 and the vias between them, and every layer above stays as released
ECO_HELD_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
$(ECO_SLICE)/masks.rpt: $(ECO_SLICE)/final.odb scripts/eco_masks.py
	python3 scripts/eco_masks.py $(SLICE)/final.def $(ECO_SLICE)/final.def --tech-lef $(TECH_LEF) \
	  --held $(ECO_HELD_LAYERS) > $@.new || { cat $@.new; rm -f $@.new; false; }
	mv $@.new $@

# extraction, GDS and views of the changed slice, as for the released one
$(ECO_SLICE)/final.spef: $(ECO_SLICE)/final.odb flow/extract.tcl
	DEF=$(ECO_SLICE)/final.def SPEF=$@ LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl > $(ECO_SLICE)/final.extract.log 2>&1 \
	  || $(call log_tail,$(ECO_SLICE)/final.extract.log)

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def=$(ECO_SLICE)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(SC_LEF_FILES) $(SRAM_LEF)" -rd gds="$(CELL_GDS_FILES)" -rd empty_allowed=$(SRAM) \
	  -rd out=$@ > $(ECO_SLICE)/final_gds.log 2>&1 || { tail -n 20 $(ECO_SLICE)/final_gds.log; false; }

eco_view_env = DESIGN_NAME=pcx_slice STAGE_INPUT=$(ECO_SLICE)/final.odb LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)"

$(ECO_SLICE)/pcx_slice.lef: $(ECO_SLICE)/final.odb flow/abstract.tcl scripts/abstract_pins.py
	$(eco_view_env) LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB)" VIEW=$@ \
	  $(PNR) -exit flow/abstract.tcl > $(ECO_SLICE)/abstract.log 2>&1 || $(call log_tail,$(ECO_SLICE)/abstract.log)
	python3 scripts/abstract_pins.py $@ >> $(ECO_SLICE)/abstract.log

$(ECO_SLICE)/pcx_slice_%.lib: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef $(SLICE)/views.sdc flow/timing_view.tcl
	$(eco_view_env) LIB_FILES="$(corner_libs_$*) $(SRAM_LIB)" SDC_FILE=$(SLICE)/views.sdc SPEF_FILE=$(ECO_SLICE)/final.spef \
	  VIEW=$@ $(PNR) -exit flow/timing_view.tcl > $(ECO_SLICE)/view_$*.log 2>&1 || $(call log_tail,$(ECO_SLICE)/view_$*.log)

# the chains are those of the released slice, since the change rewires no scan connection
$(ECO_SLICE)/scan_chains.txt: $(SLICE)/final.odb
	@mkdir -p $(@D)
	cp $(SLICE)/scan_chains.txt $@

.PHONY: eco-slice eco-slice-views
eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE)/masks.rpt $(ECO_SLICE)/scan_chains.txt
eco-slice-views: $(ECO_SLICE)/pcx_slice.lef $(foreach corner,slow typical fast,$(ECO_SLICE)/pcx_slice_$(corner).lib)

# the top's GDS with the changed slice in its eight places
ECO_TOP := build/eco/pcx_top
$(ECO_TOP)/final.gds: $(TOP)/final.odb $(ECO_SLICE)/final.gds $(ECO_SLICE)/pcx_slice.lef flow/gds_merge_top.py
	@mkdir -p $(@D)
	klayout -zz -r flow/gds_merge_top.py -rd def=$(TOP)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(SC_LEF_FILES) $(SRAM_LEF) $(abspath $(ECO_SLICE)/pcx_slice.lef)" -rd gds="$(CELL_GDS_FILES)" \
	  -rd blocks=$(ECO_SLICE)/final.gds -rd empty_allowed=$(SRAM) -rd out=$@ > $(ECO_TOP)/final_gds.log 2>&1 \
	  || $(call log_tail,$(ECO_TOP)/final_gds.log)

# the copy's synthesis, which equivalence takes as the changed slice's reference
ECO_SLICE_RTL = $(addprefix build/eco/source/,$(SLICE_RTL))
$(ECO_SLICE)/synth.v: export DESIGN_NAME = pcx_slice
$(ECO_SLICE)/synth.v: export RESULTS_DIR = $(ECO_SLICE)
$(ECO_SLICE)/synth.v: export VERILOG_FILES = $(ECO_SLICE_RTL)
$(ECO_SLICE)/synth.v: export SDC_FILE = constraints/pcx_slice_func.sdc
$(ECO_SLICE)/synth.v: export LIB_FILES = $(SLOW_LIB_FILES)
$(ECO_SLICE)/synth.v: export MACRO_LIB_FILES = $(SRAM_LIB)
$(ECO_SLICE)/synth.v: export LEF_FILES = $(SC_LEF_FILES) $(SRAM_LEF)
$(ECO_SLICE)/synth.v: export BLACKBOXES =
$(ECO_SLICE)/synth.v: export RESET_INPUTS = rst_n ring_rst_n
$(ECO_SLICE)/synth.v: export SIGNOFF_SDC_DIR := $(SIGNOFF_SDC_DIR)
$(ECO_SLICE)/synth.v: build/eco/pcx_slice.json tools/synth.tcl constraints/pcx_slice_func.sdc
	@mkdir -p $(@D)
	$(call synth_run,$(ECO_SLICE))

# the top's DEF beside its GDS, which the top's change configuration reads
.PHONY: eco-top
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/final.odb

# slack of the paths through the change's nets in every mode at SS and FF, a session each
eco_paths_run = DESIGN_NAME=pcx_slice STAGE_INPUT=$(ECO_SLICE)/final.odb LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" \
  LIB_FILES="$(corner_libs_$(corner_role_$(2))) $(SRAM_LIB)" SPEF_FILE=$(ECO_SLICE)/final.spef \
  SDC_FILE=constraints/pcx_slice_$(1).sdc MODE=$(1) CORNER=$(2) NUM_CORES=2 OUT=$(ECO_SLICE)/paths/$(1)_$(2).tsv \
  $(PNR) -exit scripts/eco_paths.tcl > $(ECO_SLICE)/paths/$(1)_$(2).log 2>&1

$(ECO_SLICE)/paths.tsv: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef scripts/eco_paths.tcl
	@mkdir -p $(ECO_SLICE)/paths
	@rm -f $(ECO_SLICE)/paths/*.tsv
	@pids=""; $(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,SS FF,{ $(call eco_paths_run,$(mode),$(corner)); } & pids="$$pids $$!";)) \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for part in $(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,SS FF,$(mode)_$(corner))); do \
	  test -s $(ECO_SLICE)/paths/$$part.tsv || { echo "eco paths $$part: no result"; tail -n 20 $(ECO_SLICE)/paths/$$part.log; failed=1; }; \
	done; test $$failed -eq 0
	cat $(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,SS FF,$(ECO_SLICE)/paths/$(mode)_$(corner).tsv)) > $@

.PHONY: eco-paths
eco-paths: $(ECO_SLICE)/paths.tsv
	@awk -F'\t' '{print}' $<

# the top's own files beside its views written with the changed slice's, for the view check
$(ECO_TOP)/final.odb: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(ECO_TOP)/

$(ECO_TOP)/pcx_top_%.lib: $(ECO_TOP)/final.odb $(TOP)/views.sdc $(ECO_SLICE)/pcx_slice_%.lib flow/timing_view.tcl
	DESIGN_NAME=pcx_top STAGE_INPUT=$(ECO_TOP)/final.odb LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" \
	  BLOCK_LEFS=$(ECO_SLICE)/pcx_slice.lef BLOCK_LIBS=$(ECO_SLICE)/pcx_slice_$*.lib LIB_FILES="$(corner_libs_$*) $(SRAM_LIB)" \
	  SDC_FILE=$(TOP)/views.sdc SPEF_FILE=$(ECO_TOP)/final.spef VIEW=$@ \
	  $(PNR) -exit flow/timing_view.tcl > $(ECO_TOP)/view_$*.log 2>&1 || $(call log_tail,$(ECO_TOP)/view_$*.log)
