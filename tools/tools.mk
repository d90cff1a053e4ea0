SYN ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck

# a failing step shows the end of its log
log_tail = { tail -n 40 $(1); false; }

# synthesis
synth_run = $(SYN) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1 || $(call log_tail,$(1)/synth.log)

# layout stages, each a script of the router's commands: $(1) script, $(2) output without suffix, $(3) stage
# The run stops at a constraint that matches nothing, and its record judges each stage only by the checks that suit
# it: the grid once it is built, and legal placement, whole supplies and timed ends once the chains are stitched.
# A global placement is not legal yet, so the grid check fails on it.
layout_checks_pdn = power_grid
layout_checks_place_detail = placement power_grid timed
layout_checks_spares = placement power_grid timed
layout_hook = tools/layout_stage.tcl
layout_run = STAGE_SCRIPT=$(1) STAGE_CHECKS="$(layout_checks_$(3))" $(PNR) --no-guess --run-record $(2).run.json -exit $(layout_hook) > $(2).log 2>&1 || $(call log_tail,$(2).log)

# equivalence of a netlist with the rtl, scan held off
eq_reference = $(SYN) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) --remove-port scan_out -o $(4) $(5) > $(4).log 2>&1 || $(call log_tail,$(4).log)
eq_job = sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(2)|" tools/equivalence_job.yaml > $(3)
eq_run = cd $(1) && $(EQ) --config job.yaml > equivalence.log 2>&1 || $(call log_tail,equivalence.log)

.PHONY: tool-versions
tool-versions:
	@$(SYN) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQ) --version
