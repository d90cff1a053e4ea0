SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff
NUM_CORES ?= 4

.DEFAULT_GOAL := all

include tools/tools.mk

# kit: the first threshold voltage gives the flops and clock cells
VT ?= LVT RVT
vt_tag = $(patsubst %VT,%,$(1))
other_vt := $(wordlist 2,$(words $(VT)),$(VT))
lib_dir := $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach vt,$(VT),$(addprefix $(lib_dir)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
SLOW_LIB_FILES := $(call kit_libs,SS)
TYPICAL_LIB_FILES := $(call kit_libs,TT)
FAST_LIB_FILES := $(call kit_libs,FF)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF_FILES := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SRAM := fakeram7_64x256
SRAM_LIB := $(lib_dir)/$(SRAM).lib
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come in at the floorplan, and no register has an asynchronous reset
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*
DONT_USE_CELLS += $(foreach vt,$(other_vt),$(addsuffix _ASAP7_75t_$(call vt_tag,$(vt)),DFF* CKINVDC*))
export FLOW_HOME PLATFORM_DIR NUM_CORES TECH_LEF SC_LEF_FILES SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS

# design descriptions give the rtl
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_RTL := $(call design_files,pcx_slice)
TOP_RTL := $(call design_files,pcx_top)

SLICE := build/pcx_slice
TOP := build/pcx_top

# content stamps: a stage runs again only when the bytes of its inputs or its settings change
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_WORDS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all
all: synth-slice synth-top

# synthesis
.PHONY: synth-slice synth-top
synth-slice: $(SLICE)/synth.v
synth-top: $(TOP)/synth.v

$(SLICE)/synth.sha: STAMP_WORDS = $(VT) $(DONT_USE_CELLS)
$(SLICE)/synth.sha: $(SLICE_RTL) tools/synth.tcl constraints/pcx_slice_func.sdc FORCE
	$(stamp)

$(SLICE)/synth.v: export DESIGN_NAME = pcx_slice
$(SLICE)/synth.v: export RESULTS_DIR = $(SLICE)
$(SLICE)/synth.v: export VERILOG_FILES = $(SLICE_RTL)
$(SLICE)/synth.v: export SDC_FILE = constraints/pcx_slice_func.sdc
$(SLICE)/synth.v: export LIB_FILES = $(SLOW_LIB_FILES)
$(SLICE)/synth.v: export MACRO_LIB_FILES = $(SRAM_LIB)
$(SLICE)/synth.v: export LEF_FILES = $(SC_LEF_FILES) $(SRAM_LEF)
$(SLICE)/synth.v: export BLACKBOXES =
$(SLICE)/synth.v: export RESET_INPUTS = rst_n ring_rst_n
$(SLICE)/synth.v: export SIGNOFF_SDC_DIR := $(SIGNOFF_SDC_DIR)
$(SLICE)/synth.v: $(SLICE)/synth.sha
	$(call synth_run,$(SLICE))

# The top sees the slice as a black box, timed by its views, so its synthesis depends on the slice's layout by
# these rules, whichever files a checkout already holds.
SLICE_VIEW_LIB := $(SLICE)/pcx_slice_slow.lib
SLICE_VIEW_LEF := $(SLICE)/pcx_slice.lef

$(TOP)/synth.sha: STAMP_WORDS = $(VT) $(DONT_USE_CELLS)
$(TOP)/synth.sha: $(TOP_RTL) tools/synth.tcl constraints/pcx_top_func.sdc $(SLICE_VIEW_LIB) $(SLICE_VIEW_LEF) FORCE
	$(stamp)

$(TOP)/synth.v: export DESIGN_NAME = pcx_top
$(TOP)/synth.v: export RESULTS_DIR = $(TOP)
$(TOP)/synth.v: export VERILOG_FILES = $(TOP_RTL)
$(TOP)/synth.v: export SDC_FILE = constraints/pcx_top_func.sdc
$(TOP)/synth.v: export LIB_FILES = $(SLOW_LIB_FILES)
$(TOP)/synth.v: export MACRO_LIB_FILES = $(SRAM_LIB) $(SLICE_VIEW_LIB)
$(TOP)/synth.v: export LEF_FILES = $(SC_LEF_FILES) $(SRAM_LEF) $(SLICE_VIEW_LEF)
$(TOP)/synth.v: export BLACKBOXES = pcx_slice
$(TOP)/synth.v: export RESET_INPUTS = rst_n ring_rst_n
$(TOP)/synth.v: export SIGNOFF_SDC_DIR := $(SIGNOFF_SDC_DIR)
$(TOP)/synth.v: $(TOP)/synth.sha
	$(call synth_run,$(TOP))

# layout stages
# Each stage script reads STAGE_INPUT (the netlist or the previous stage's database) and writes STAGE_OUTPUT
# (the router's database), STAGE_DEF and STAGE_VERILOG. flow/*.mk may set DESIGN_STAGES, DESIGN_STAGE_SCRIPT,
# DESIGN_STAGE_INPUTS and DESIGN_STAGE_WORDS, words that rebuild the stage when they change.
-include $(wildcard flow/*.mk)
pcx_slice_STAGES ?= floorplan place_global place_detail
pcx_top_STAGES ?= floorplan place_global place_detail
pcx_slice_SDC ?= constraints/pcx_slice_func.sdc
pcx_top_SDC ?= constraints/pcx_top_func.sdc

# $(1) design, $(2) stage, $(3) input database or netlist
define layout_stage
build/$(1)/$(2).sha: STAMP_WORDS = $(VT)$$(if $$($(1)_$(2)_WORDS), $$($(1)_$(2)_WORDS))
build/$(1)/$(2).sha: $(3) $$(or $$($(1)_$(2)_SCRIPT),flow/$(2).tcl) $$($(1)_$(2)_INPUTS) $$($(1)_SDC) $$(layout_hook) FORCE
	$$(stamp)

build/$(1)/$(2).odb: export DESIGN_NAME = $(1)
build/$(1)/$(2).odb: export RESULTS_DIR = build/$(1)
build/$(1)/$(2).odb: export STAGE_INPUT = $(3)
build/$(1)/$(2).odb: export STAGE_OUTPUT = build/$(1)/$(2).odb
build/$(1)/$(2).odb: export STAGE_DEF = build/$(1)/$(2).def
build/$(1)/$(2).odb: export STAGE_VERILOG = build/$(1)/$(2).v
build/$(1)/$(2).odb: export SDC_FILE = $$($(1)_SDC)
build/$(1)/$(2).odb: export LIB_FILES = $$(SLOW_LIB_FILES) $$(SRAM_LIB)
build/$(1)/$(2).odb: export LEF_FILES = $$(SC_LEF_FILES) $$(SRAM_LEF)
build/$(1)/$(2).odb: build/$(1)/$(2).sha
	$$(call layout_run,$$(or $$($(1)_$(2)_SCRIPT),flow/$(2).tcl),build/$(1)/$(2),$(2))

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/$(2).odb
endef

stage_chain = $(eval previous := $(2))$(foreach stage,$($(1)_STAGES),$(eval $(call layout_stage,$(1),$(stage),$(previous)))$(eval previous := build/$(1)/$(stage).odb))
$(call stage_chain,pcx_slice,$(SLICE)/synth.v)
$(call stage_chain,pcx_top,$(TOP)/synth.v)

# the slice stage that CI runs to: placed, with scan chains stitched and spare cells in
SLICE_PLACED := $(SLICE)/spares.odb

# The slice's timing views are written from its constraints without input drivers, since the timing model would
# count a clock port's driver into every arc.
$(SLICE)/views.sdc: constraints/pcx_slice_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# equivalence of the placed slice with its rtl, from the real folder since the checker refuses links
comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))
SLICE_EQ = $(shell readlink -f build)/pcx_slice/equivalence
EQ_LIBS = $(SLOW_LIB_FILES) $(SRAM_LIB)

.PHONY: equiv-slice
equiv-slice: $(SLICE_PLACED)
	rm -rf $(SLICE_EQ)
	mkdir -p $(SLICE_EQ)/in
	$(call eq_reference,pcx_slice,$(EQ_LIBS),$(SRAM),$(SLICE_EQ)/in/reference.v,$(SLICE_RTL))
	python3 tools/netlist_without_ports.py $(SLICE_PLACED:.odb=.v) $(SLICE_EQ)/in/netlist.v scan_out
	cp -r $(SLICE)/stages $(SLICE_EQ)/in/stages
	$(call eq_job,pcx_slice,$(call quoted_list,$(EQ_LIBS)),$(SLICE_EQ)/job.yaml)
	$(call eq_run,$(SLICE_EQ))

# early sign-off: the placed slice, the synthesized top
.PHONY: early-slice early-top
early-slice: $(SLICE_PLACED)
	signoff run signoff/pcx_slice.toml --early $(SLICE_PLACED:.odb=.def)
early-top: $(TOP)/synth.v pcx_slice-views
	signoff run signoff/pcx_top.toml --early $(TOP)/synth.v

# Full sign-off, level by level: the slice from RTL to GDS, its views and its checks, then the top's, then both
# levels' layouts against release 1.5's recorded SHA-256. The top's synthesis depends on the slice's views by rule, so
# either level also builds in one make call from an empty build/. SIGNOFF_FLAGS=--release holds both configurations
# to the release bars.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-slice signoff-top
signoff:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) release-check

signoff-slice: $(SLICE)/$(lastword $(pcx_slice_STAGES)).odb $(SLICE)/final.gds pcx_slice-views
	signoff run signoff/pcx_slice.toml $(SIGNOFF_FLAGS)
	$(MAKE) scan-shift-slice reset-slice
	python3 scripts/vt_share.py $(SLICE)/final.v
	python3 scripts/check_floorplan.py $(SLICE)/pins.def --stage pins
	python3 scripts/check_floorplan.py $(SLICE)/spares.def
	python3 scripts/check_floorplan.py $(SLICE)/final.def --stage routed

signoff-top: $(TOP)/$(lastword $(pcx_top_STAGES)).odb $(TOP)/final.gds
	signoff run signoff/pcx_top.toml $(SIGNOFF_FLAGS)
	$(MAKE) scan-shift-top reset-top
	$(MAKE) flat-timing
	$(MAKE) clock-report
	$(MAKE) cell-kinds
	$(MAKE) scan-table
	python3 scripts/vt_share.py $(TOP)/final.v
	python3 scripts/check_floorplan.py $(TOP)/pins.def --stage pins
	python3 scripts/check_floorplan.py $(TOP)/spares.def
	python3 scripts/check_floorplan.py $(TOP)/final.def --stage routed

# release layouts: the final DEF and GDS of both levels against their recorded SHA-256, and the target that records
# them from a release build
RELEASE_HASHES ?= runs/release_1_5.sha256

.PHONY: release-check release-hashes
release-check: $(SLICE)/final.gds $(TOP)/final.gds
	sha256sum -c $(RELEASE_HASHES)

release-hashes: $(SLICE)/final.gds $(TOP)/final.gds
	{ echo "# generated by make release-hashes: the final DEF and GDS of release 1.5's slice and top"; \
	  sha256sum $(SLICE)/final.def $(SLICE)/final.gds $(TOP)/final.def $(TOP)/final.gds; } > $(RELEASE_HASHES)

# floorplan rules on the DEFs that a build left, and bad floorplans made from them, each of which must fail
.PHONY: floorplan-check floorplan-check-cases
floorplan-check:
	python3 scripts/check_floorplan.py $(SLICE)/pins.def --stage pins
	python3 scripts/check_floorplan.py $(SLICE)/spares.def
	python3 scripts/check_floorplan.py $(SLICE)/final.def --stage routed
	python3 scripts/check_floorplan.py $(TOP)/pins.def --stage pins
	python3 scripts/check_floorplan.py $(TOP)/spares.def
	python3 scripts/check_floorplan.py $(TOP)/final.def --stage routed

floorplan-check-cases:
	python3 scripts/floorplan_cases.py tests/cases/floorplan_cases.txt --out build/floorplan_cases

# placed cells of each routed level by kind, from synthesis, the tree, repair, ports, taps and fill
cell_kind_lefs = $(foreach lef,$(SC_LEF_FILES) $(SRAM_LEF),--lef $(lef)) --block $(SRAM)
.PHONY: cell-kinds
cell-kinds: $(SLICE)/final.odb $(TOP)/final.odb
	python3 scripts/cell_kinds.py $(SLICE)/final.def $(cell_kind_lefs) | tee $(SLICE)/cell_kinds.rpt
	python3 scripts/cell_kinds.py $(TOP)/final.def $(cell_kind_lefs) --lef $(SLICE)/pcx_slice.lef --block pcx_slice \
	  | tee $(TOP)/cell_kinds.rpt

# protocol models
.PHONY: model
model:
	model/murphi/run.sh

# testbench on the rtl
.PHONY: bench
bench:
	signoff run signoff/pcx_top.toml --only design,bench
	signoff run signoff/pcx_slice.toml --only design,bench

# continuous integration: every step runs, and the last line counts them
CI_STEPS := model-tests bench-slice bench-top place-slice equiv-slice early-slice early-top floorplan-slice \
  change-mutants rtl-equivalence fifo-bound bound-bench

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-model-tests ci-bench-slice ci-bench-top ci-place-slice ci-equiv-slice ci-early-slice ci-early-top ci-floorplan-slice \
  ci-change-mutants ci-rtl-equivalence ci-fifo-bound ci-bound-bench
ci-model-tests:
	python3 -m unittest discover -s model
ci-bench-slice:
	signoff run signoff/pcx_slice.toml --only lock,design,bench,coverage,mutants
ci-bench-top:
	signoff run signoff/pcx_top.toml --only lock,design,bench,coverage,mutants
ci-place-slice: $(SLICE_PLACED)
ci-equiv-slice: equiv-slice
ci-early-slice: early-slice
ci-early-top: early-top
ci-floorplan-slice: $(SLICE_PLACED)
	python3 scripts/check_floorplan.py $(SLICE)/pins.def --stage pins
	python3 scripts/check_floorplan.py $(SLICE_PLACED:.odb=.def)
ci-rtl-equivalence: rtl-equivalence
ci-fifo-bound: fifo-bound
ci-bound-bench: bound-bench

# Each mutant is a simulation of its own, so the mutant step takes more threads than the layout steps.
CI_MUTANT_THREADS ?= 8
ci-change-mutants:
	$(MAKE) --no-print-directory change-mutants NUM_CORES=$(CI_MUTANT_THREADS)

.PHONY: clean
clean:
	rm -rf $(SLICE) $(TOP)
