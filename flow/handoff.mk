# views of the top for the chip, written like the slice's: abstract, and one timing view a corner, each alone
top_view_env = DESIGN_NAME=pcx_top STAGE_INPUT=$(TOP)/final.odb LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" \
  BLOCK_LEFS=$(SLICE)/pcx_slice.lef

$(TOP)/views.sdc: constraints/pcx_top_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP)/pcx_top.lef: $(TOP)/final.odb flow/abstract.tcl scripts/abstract_pins.py
	$(top_view_env) BLOCK_LIBS=$(SLICE)/pcx_slice_slow.lib LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB)" VIEW=$@ \
	  $(PNR) -exit flow/abstract.tcl > $(TOP)/abstract.log 2>&1 || $(call log_tail,$(TOP)/abstract.log)
	python3 scripts/abstract_pins.py $@ >> $(TOP)/abstract.log

$(TOP)/pcx_top_%.lib: $(TOP)/final.odb $(TOP)/views.sdc $(SLICE)/pcx_slice_%.lib flow/timing_view.tcl
	$(top_view_env) BLOCK_LIBS=$(SLICE)/pcx_slice_$*.lib LIB_FILES="$(corner_libs_$*) $(SRAM_LIB)" \
	  SDC_FILE=$(TOP)/views.sdc SPEF_FILE=$(TOP)/final.spef VIEW=$@ \
	  $(PNR) -exit flow/timing_view.tcl > $(TOP)/view_$*.log 2>&1 || $(call log_tail,$(TOP)/view_$*.log)

.PHONY: pcx_top-views
pcx_top-views: $(TOP)/pcx_top.lef $(foreach corner,slow typical fast,$(TOP)/pcx_top_$(corner).lib)

# the routed top's own timing of every engine port arc, with and without derates, to set beside its timing views
view_compare_run = $(top_view_env) BLOCK_LIBS=$(SLICE)/pcx_slice_$(1).lib LIB_FILES="$(corner_libs_$(1)) $(SRAM_LIB)" \
  SDC_FILE=$(TOP)/views.sdc SPEF_FILE=$(TOP)/final.spef DERATES=$(2) OUT=$(TOP)/view_compare/$(1)_$(2).tsv \
  $(PNR) -exit scripts/view_compare.tcl > $(TOP)/view_compare/$(1)_$(2).log 2>&1 || $(call log_tail,$(TOP)/view_compare/$(1)_$(2).log)

.PHONY: view-compare
view-compare: $(TOP)/final.odb $(TOP)/views.sdc $(SLICE)/pcx_slice_slow.lib $(SLICE)/pcx_slice_fast.lib scripts/view_compare.tcl
	@mkdir -p $(TOP)/view_compare
	$(foreach corner,slow fast,$(foreach derates,keep none,$(call view_compare_run,$(corner),$(derates)) && )) true

# The top's timing views at the engine ports, a corner each, against two references: sign-off, and flat timing of
# both levels on their own parasitics. A parent netlist that holds the view is timed with every port where the
# reference put it and each port's slack is set beside the reference's. Against sign-off the port delays count from
# its reference register at the clk arrival that sign-off's timer reads, which the router's timer reads up to 0.8 ps
# earlier (runs/views.rst), so that session runs on OpenROAD's timer. The parent is also timed with clk driven by each
# cell of VIEW_CHECK_CLK_DRIVERS against the routed top with the same driver. VIEW_CHECK_TOP, VIEW_CHECK_SLICE and
# VIEW_CHECK_SIGNOFF name other builds and sign-off runs to check, VIEW_CHECK the folder of the results, and
# VIEW_CHECK_FLAT a folder of flat timing reports that the flat sessions must agree with at their corners.
VIEW_CHECK_TOP ?= $(TOP)
VIEW_CHECK_SLICE ?= $(SLICE)
VIEW_CHECK_SIGNOFF ?= build/signoff/pcx_top
VIEW_CHECK ?= $(TOP)/view_check
VIEW_CHECK_CLK_DRIVERS ?= BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R
VIEW_CHECK_CORNERS ?= slow typical fast
VIEW_CHECK_FLAT ?=
corner_tag_slow = SS
corner_tag_typical = TT
corner_tag_fast = FF
view_check_table = $(VIEW_CHECK_SIGNOFF)/timing/func/$(corner_tag_$(1))/sta.tsv
view_check_reference = "$$(awk -F'\t' '$$1 == "reference" && $$2 == "clk" {print $$3}' $(call view_check_table,$(1)))"

# files of one kind ($(1)), corner ($(2)) and case ($(3)): signoff, flat or a clk driver; sign-off's without a suffix
view_check_name = $(VIEW_CHECK)/$(1)_$(2)$(if $(filter signoff,$(3)),,$(if $(filter flat,$(3)),_flat,_clk_$(3)))
view_check_log = > $(1).log 2>&1 || $(call log_tail,$(1).log)
# the session that gives the port delays and the reference's slacks
view_check_session_name = $(if $(filter flat,$(2)),$(VIEW_CHECK)/flat_$(1),$(call view_check_name,routed,$(1),$(2)))

view_check_frame = DESIGN_NAME=pcx_top LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" \
  BLOCK_LEFS=$(VIEW_CHECK_SLICE)/pcx_slice.lef BLOCK_LIBS=$(VIEW_CHECK_SLICE)/pcx_slice_$(1).lib \
  LIB_FILES="$(corner_libs_$(1)) $(SRAM_LIB)" DEF_FILE=$(VIEW_CHECK_TOP)/final.def SPEF_FILE=$(VIEW_CHECK_TOP)/final.spef \
  SDC_FILE=constraints/pcx_top_func.sdc REFERENCE=$(call view_check_reference,$(1)) ROLE=frame \
  OUT=$(VIEW_CHECK)/frame_$(1).tsv openroad -no_splash -exit scripts/view_check.tcl \
  $(call view_check_log,$(VIEW_CHECK)/frame_$(1))

view_check_routed = DESIGN_NAME=pcx_top STAGE_INPUT=$(VIEW_CHECK_TOP)/final.odb \
  LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" BLOCK_LEFS=$(VIEW_CHECK_SLICE)/pcx_slice.lef \
  BLOCK_LIBS=$(VIEW_CHECK_SLICE)/pcx_slice_$(1).lib LIB_FILES="$(corner_libs_$(1)) $(SRAM_LIB)" \
  SDC_FILE=constraints/pcx_top_func.sdc SPEF_FILE=$(VIEW_CHECK_TOP)/final.spef \
  CLK_DRIVER=$(if $(filter signoff,$(2)),constraints,$(2)) REFERENCE=$(call view_check_reference,$(1)) \
  $(if $(filter signoff,$(2)),FRAME_FILE=$(VIEW_CHECK)/frame_$(1).tsv) ROLE=routed \
  OUT=$(call view_check_name,routed,$(1),$(2)).tsv $(PNR) -exit scripts/view_check.tcl \
  $(call view_check_log,$(call view_check_name,routed,$(1),$(2)))

view_check_flat = TECH_LEF=$(TECH_LEF) LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" LIB_FILES="$(corner_libs_$(1)) $(SRAM_LIB)" \
  SLICE_NETLIST=$(VIEW_CHECK_SLICE)/final.v SLICE_SPEF=$(VIEW_CHECK_SLICE)/final.spef \
  TOP_NETLIST=$(VIEW_CHECK_TOP)/final.v TOP_SPEF=$(VIEW_CHECK_TOP)/final.spef SDC_FILE=constraints/pcx_top_func.sdc \
  CLK_DRIVER=constraints ROLE=flat OUT=$(VIEW_CHECK)/flat_$(1).tsv $(PNR) -exit scripts/view_check.tcl \
  $(call view_check_log,$(VIEW_CHECK)/flat_$(1))

view_check_session = $(if $(filter signoff,$(2)),{ $(view_check_frame); } && { $(view_check_routed); },\
  $(if $(filter flat,$(2)),{ $(view_check_flat); },{ $(view_check_routed); }))

view_check_parent = python3 scripts/view_check.py parent --routed $(view_check_session_name).tsv \
  --sdc constraints/pcx_top_func.sdc --netlist $(VIEW_CHECK_TOP)/final.v --out-netlist $(VIEW_CHECK)/parent.v \
  --out-sdc $(call view_check_name,parent,$(1),$(2)).sdc && \
  { DESIGN_NAME=pcx_top LIB_FILES="$(corner_libs_$(1))" VIEW_LIB=$(VIEW_CHECK_TOP)/pcx_top_$(1).lib \
  PARENT_NETLIST=$(VIEW_CHECK)/parent.v PARENT_SDC=$(call view_check_name,parent,$(1),$(2)).sdc ROLE=parent \
  OUT=$(call view_check_name,parent,$(1),$(2)).tsv $(PNR) -exit scripts/view_check.tcl \
  $(call view_check_log,$(call view_check_name,parent,$(1),$(2))); }

view_check_against = $(if $(filter signoff,$(2)),--against signoff --signoff $(call view_check_table,$(1)) \
  --frame $(VIEW_CHECK)/frame_$(1).tsv,$(if $(filter flat,$(2)),--against flat $(if $(VIEW_CHECK_FLAT),$(if \
  $(filter $(1),$(FLAT_CORNERS)),--flat-report $(VIEW_CHECK_FLAT)/func_$(1).rpt)),--against routed))

view_check_compare = python3 scripts/view_check.py compare --routed $(view_check_session_name).tsv \
  --parent $(call view_check_name,parent,$(1),$(2)).tsv --corner $(corner_tag_$(1)) $(view_check_against) \
  | tee $(call view_check_name,check,$(1),$(2)).txt

view_check_run = $(view_check_session) && $(view_check_parent) && $(view_check_compare)
view_check_cases = $(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach case,signoff flat $(VIEW_CHECK_CLK_DRIVERS),$(corner)_$(case)))

# every case runs, and any failed one fails the check; the verdicts are gathered in summary.txt
.PHONY: view-check
view-check: $(VIEW_CHECK_TOP)/final.odb $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_TOP)/pcx_top_$(corner).lib) \
  scripts/view_check.tcl scripts/view_check.py
	@rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)
	@failed=0; \
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach case,signoff flat $(VIEW_CHECK_CLK_DRIVERS),\
	  { $(call view_check_run,$(corner),$(case)); } || failed=1;)) \
	grep -h '^VIEW CHECK' $(VIEW_CHECK)/check_*.txt > $(VIEW_CHECK)/summary.txt || true; \
	passed=$$(grep -c '^VIEW CHECK PASS' $(VIEW_CHECK)/summary.txt || true); \
	echo "view check: $$passed of $(words $(view_check_cases)) cases pass"; \
	test $$passed -eq $(words $(view_check_cases)) && test $$failed -eq 0

# scan chains of each level, traced in its routed netlist, with the die edge of every scan port
scan_chain_lefs = $(foreach lef,$(SC_LEF_FILES) $(SRAM_LEF),--lef $(lef))

$(SLICE)/pcx_slice_scan.txt: $(SLICE)/final.odb constraints/pcx_slice_shift.sdc scripts/scan_chains.py
	python3 scripts/scan_chains.py $(SLICE)/final.v --def $(SLICE)/final.def --sdc constraints/pcx_slice_shift.sdc \
	  $(scan_chain_lefs) -o $@

$(TOP)/pcx_top_scan.txt: $(TOP)/final.odb $(SLICE)/pcx_slice.lef $(SLICE)/pcx_slice_scan.txt \
  constraints/pcx_top_shift.sdc scripts/scan_chains.py
	python3 scripts/scan_chains.py $(TOP)/final.v --def $(TOP)/final.def --sdc constraints/pcx_top_shift.sdc \
	  $(scan_chain_lefs) --lef $(SLICE)/pcx_slice.lef --block pcx_slice=$(SLICE)/pcx_slice_scan.txt -o $@

# the scan table of the integration notes against the top's chains
.PHONY: scan-table
scan-table: $(TOP)/pcx_top_scan.txt scripts/check_scan_table.py doc/integration.rst
	python3 scripts/check_scan_table.py doc/integration.rst $<

# hand-off: layout, abstract, timing views, netlist, parasitics and constraints of both levels, the floorplans with
# their pins, the partition budgets and the flat timing reports, with a manifest
HANDOFF := build/handoff
HANDOFF_LEVELS := pcx_slice pcx_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func ring shift

# every run of the hand-off is named, and a tree with changes is marked as such
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error make handoff needs a run name, for example RUN=v1)
endif
endif
handoff_commit = $(shell git rev-parse --short=7 HEAD)$(if $(shell git status --porcelain),-dirty)

handoff_level_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
  $(1)_floorplan.def $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_scan.txt
HANDOFF_FLAT = $(TOP)/flat

handoff_level = python3 scripts/check_floorplan.py build/$(1)/pins.def --stage pins && mkdir -p $(HANDOFF)/$(1) && \
  cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp build/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/ && \
  cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v && \
  cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef && \
  cp build/$(1)/pins.def $(HANDOFF)/$(1)/$(1)_floorplan.def && \
  cp build/$(1)/$(1)_scan.txt $(HANDOFF)/$(1)/ && \
  cp $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) $(HANDOFF)/$(1)/

HANDOFF_FILES = README.rst $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call handoff_level_files,$(level)))) \
  $(foreach mode,$(HANDOFF_MODES),budgets/pcx_slice_$(mode).sdc) \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat/$(mode)_$(corner).rpt)) \
  $(foreach corner,$(VIEW_CHECK_CORNERS),views/check_$(corner).txt views/check_$(corner)_flat.txt \
    $(foreach driver,$(VIEW_CHECK_CLK_DRIVERS),views/check_$(corner)_clk_$(driver).txt)) views/summary.txt

# Every timing view and timing report comes from a session that reads the SRAM's typical-only view at every corner,
# so each is marked as an estimate.
HANDOFF_ESTIMATES := *.lib *.rpt

.PHONY: handoff
handoff: $(SLICE)/final.gds pcx_slice-views $(TOP)/final.gds pcx_top-views scripts/handoff_manifest.py \
  flow/handoff_readme.rst $(SLICE)/pcx_slice_scan.txt $(TOP)/pcx_top_scan.txt scripts/check_scan_table.py
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE=$(SLICE) FLAT=$(HANDOFF_FLAT)
	rm -rf $(HANDOFF)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)) && ) true
	mkdir -p $(HANDOFF)/budgets $(HANDOFF)/flat
	cp $(foreach mode,$(HANDOFF_MODES),constraints/pcx_slice_$(mode).sdc) $(wildcard $(HANDOFF_FLAT)/*budget*.rpt) $(HANDOFF)/budgets/
	cp $(HANDOFF_FLAT)/*.rpt $(HANDOFF)/flat/
	cp flow/handoff_readme.rst $(HANDOFF)/README.rst
	python3 scripts/check_scan_table.py doc/integration.rst $(HANDOFF)/pcx_top/pcx_top_scan.txt
	@# The view check's verdict is the hand-off's: the package and its manifest are still written when it fails.
	status=0; $(MAKE) --no-print-directory view-check VIEW_CHECK_FLAT=$(HANDOFF_FLAT) || status=$$?; \
	mkdir -p $(HANDOFF)/views && cp $(VIEW_CHECK)/check_*.txt $(VIEW_CHECK)/summary.txt $(HANDOFF)/views/ && \
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --run $(RUN) --commit $(handoff_commit) \
	  $(foreach pattern,$(HANDOFF_ESTIMATES),--estimate '$(pattern)') $(HANDOFF_FILES) && \
	{ test $$status -eq 0 || { echo "HANDOFF FAIL: the view check failed, see $(HANDOFF)/views/"; false; }; }
