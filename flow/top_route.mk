top_backend_stages = cts route_global route_detail eco final
pcx_top_STAGES += $(top_backend_stages)
pcx_top_cts_SCRIPT = flow/cts_pcx_top.tcl
pcx_top_route_global_SCRIPT = flow/route_global_pcx_top.tcl

# each stage loads both corners, the slice's timing view at each
# The settings are private, so that a placement stage run on the way to one of these keeps its own hook.
top_stage_inputs = $(call layout_settings,pcx_top) flow/corners.tcl flow/extract.tcl flow/top_nets.tcl $(fast_macro_lib) $(SLICE)/pcx_slice_fast.lib \
  tools/top_route_stage.tcl
$(foreach stage,$(top_backend_stages),$(eval pcx_top_$(stage)_INPUTS = $(top_stage_inputs)))
$(foreach stage,$(top_backend_stages),$(eval $(TOP)/$(stage).odb: private export FAST_MACRO_LIB_FILES = $(fast_macro_lib)))
$(foreach stage,$(top_backend_stages),$(eval $(TOP)/$(stage).odb: private layout_hook = tools/top_route_stage.tcl))

# the slice's clock arrivals at global route, and the report of the closing repair
pcx_top_route_global_INPUTS += $(SLICE)/clock_insertion.tcl
pcx_top_eco_INPUTS += scripts/eco_changes.py scripts/cell_kinds.py

# gds: the kit's cells and the slice's own layout in its eight places
$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds $(SLICE)/pcx_slice.lef flow/gds_merge_top.py
	klayout -zz -r flow/gds_merge_top.py -rd def=$(TOP)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(SC_LEF_FILES) $(SRAM_LEF) $(abspath $(SLICE)/pcx_slice.lef)" -rd gds="$(CELL_GDS_FILES)" \
	  -rd blocks=$(SLICE)/final.gds -rd empty_allowed=$(SRAM) -rd out=$@ > $(TOP)/final_gds.log 2>&1 || $(call log_tail,$(TOP)/final_gds.log)

.PHONY: pcx_top-gds pcx_top-route_picture
pcx_top-gds: $(TOP)/final.gds

# routed picture
pcx_top-route_picture: $(TOP)/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final.def IMAGE=$(TOP)/final.png EXTRA_LEFS="$(pcx_top_PICTURE_LEFS)" SHOW_WIRES=1 \
	  openroad -exit flow/picture.tcl > $(TOP)/final_picture.log 2>&1

# the README's picture, reduced
.PHONY: pcx_top-doc_picture
pcx_top-doc_picture: pcx_top-route_picture
	magick $(TOP)/final.png -resize 1200x -colors 256 PNG8:doc/images/pcx_top.png

# flat timing across both levels: each mode at each corner, every slice port against its budget
FLAT_MODES ?= func ring shift
FLAT_CORNERS ?= slow fast
FLAT_BUDGET_SDC ?= constraints/pcx_slice_MODE.sdc
# FLAT_SLICE names another slice build to time in the eight places, and FLAT the folder of the results.
FLAT_SLICE ?= $(SLICE)
FLAT ?= $(TOP)/flat
flat_env = TECH_LEF=$(TECH_LEF) LEF_FILES="$(SC_LEF_FILES) $(SRAM_LEF)" MACRO_LIB_FILES=$(SRAM_LIB) \
  SLICE_NETLIST=$(FLAT_SLICE)/final.v SLICE_SPEF=$(FLAT_SLICE)/final.spef TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef

.PHONY: flat-timing
flat-timing: $(TOP)/final.odb $(FLAT_SLICE)/final.odb scripts/flat_timing.tcl
	@mkdir -p $(FLAT)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    report=$(FLAT)/$${mode}_$${corner}.rpt; \
	    $(flat_env) MODE=$$mode CORNER=$$corner TOP_SDC=constraints/pcx_top_$$mode.sdc \
	      BUDGET_SDC=$(subst MODE,$$mode,$(FLAT_BUDGET_SDC)) $(PNR) -exit scripts/flat_timing.tcl > $$report 2>&1 || failed=1; \
	    grep -E '^worst (setup|hold)' $$report || true; \
	    grep -E '^FLAT (PASS|FAIL)' $$report || { echo "FLAT FAIL $$mode $$corner: no verdict, see $$report"; failed=1; }; \
	  done; \
	done; \
	$(MAKE) --no-print-directory port-budgets || failed=1; \
	test $$failed -eq 0

# worst margin of each slice port group over the eight instances, from the reports of flat-timing
.PHONY: port-budgets
port-budgets:
	python3 scripts/port_budgets.py --flat $(FLAT) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --out $(FLAT)/port_budgets.rpt

# gate-level checks of the routed top, with the routed slice behind every slice instance: every scan chain shifted,
# control outputs known after reset. GATE_SLICE names another slice build, and GATE_WORK the folder of the scan shift.
GATE_SLICE ?= $(SLICE)
GATE_WORK ?= $(TOP)/scan_shift
TOP_GATE_NETLISTS = --netlist $(TOP)/final.v --netlist $(GATE_SLICE)/final.v

.PHONY: scan-shift-top reset-top
scan-shift-top: $(TOP)/final.odb $(GATE_SLICE)/final.odb
	SIMULATE="$(GATE_SIM)" python3 scripts/scan_shift.py --top pcx_top $(TOP_GATE_NETLISTS) --chains $(TOP)/scan_chains.txt \
	  --slice-chains $(GATE_SLICE)/scan_chains.txt --work $(GATE_WORK)
reset-top: $(TOP)/final.odb $(SLICE)/final.odb
	SIMULATE="$(GATE_SIM)" python3 scripts/reset_check.py --top pcx_top $(TOP_GATE_NETLISTS) --work $(TOP)/reset

# clock insertion delay and skew of each level alone and of both flat, in func mode at both corners
CLOCKS := $(TOP)/clocks
clock_sdc_pcx_slice = constraints/pcx_slice_func.sdc
clock_sdc_pcx_top = constraints/pcx_top_func.sdc
clock_sdc_flat = constraints/pcx_top_func.sdc

# spread of the core clock over the slices' clk pins that the engine port budgets take, by corner (ps)
SLICE_PIN_SPREAD_slow ?= 20
SLICE_PIN_SPREAD_fast ?= 10

.PHONY: clock-report
clock-report: $(TOP)/final.odb $(SLICE)/final.odb scripts/clock_report.tcl
	@mkdir -p $(CLOCKS)
	@failed=0; \
	for level in pcx_slice pcx_top flat; do \
	  for corner in slow fast; do \
	    report=$(CLOCKS)/$${level}_$${corner}.rpt; \
	    $(flat_env) LEVEL=$$level CORNER=$$corner SLICE_LIB=$(SLICE)/pcx_slice_$$corner.lib SLICE_LEF=$(SLICE)/pcx_slice.lef \
	      SLICE_PIN_SPREAD=$$(case $$corner in slow) echo $(SLICE_PIN_SPREAD_slow);; *) echo $(SLICE_PIN_SPREAD_fast);; esac) \
	      SDC=$$(case $$level in pcx_slice) echo $(clock_sdc_pcx_slice);; pcx_top) echo $(clock_sdc_pcx_top);; *) echo $(clock_sdc_flat);; esac) \
	      $(PNR) -exit scripts/clock_report.tcl > $$report 2>&1 || failed=1; \
	    sed -n '/^clock report/,/^CLOCK REPORT/p' $$report; \
	    grep -qE '^CLOCK REPORT PASS' $$report || { echo "CLOCK REPORT FAIL $$level $$corner: no verdict, see $$report"; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0
