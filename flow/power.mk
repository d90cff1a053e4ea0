# power by group at SS on sign-off's workload activity, the slice first, since the top counts each slice by its groups
POWER_SIGNOFF ?= build/signoff
POWER_OUT ?= build/power
POWER_TOLERANCE_PCT ?= 1.0

power_env = SDC=constraints/$(1)_func.sdc DATABASE=build/$(1)/final.odb SPEF=build/$(1)/final.spef \
  ACTIVITY=$(POWER_SIGNOFF)/$(1)/activity/activity.tcl SIGNOFF_REPORT=$(POWER_SIGNOFF)/$(1)/report.json \
  TOLERANCE_PCT=$(POWER_TOLERANCE_PCT) OUTPUT=$(POWER_OUT)/$(1).tsv

# the SRAM's assumed power, as the slice's sign-off limits give it
sram_macro_mw = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"][sys.argv[2]])' \
  signoff/pcx_slice.limits.toml $(SRAM))

power_run = { LEVEL=$(1) $(call power_env,$(1)) $(2) $(PNR) -exit scripts/power_groups.tcl > $(POWER_OUT)/$(1).rpt 2>&1 \
  && grep -q '^POWER GROUPS PASS' $(POWER_OUT)/$(1).rpt; } || { sed -n '/^power by group/,$$p' $(POWER_OUT)/$(1).rpt | tail -n 40; \
  grep '^POWER GROUPS FAIL' $(POWER_OUT)/$(1).rpt || echo "POWER GROUPS FAIL $(1): no verdict, see $(POWER_OUT)/$(1).rpt"; false; }

.PHONY: power-groups
power-groups: $(SLICE)/final.odb $(TOP)/final.odb $(SLICE)/pcx_slice_slow.lib scripts/power_groups.tcl scripts/cell_kinds.py
	@mkdir -p $(POWER_OUT)
	@$(call power_run,pcx_slice,LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB)" MACRO_MW="$(SRAM) $(sram_macro_mw)")
	@$(call power_run,pcx_top,LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB) $(SLICE)/pcx_slice_slow.lib" \
	  MACRO_MW="$(SRAM) $(sram_macro_mw)" BLOCK_GROUPS="pcx_slice $(POWER_OUT)/pcx_slice.tsv")
	@sed -n '/^power by group/,/^total .* sign-off/p' $(POWER_OUT)/pcx_slice.rpt $(POWER_OUT)/pcx_top.rpt
