SYN ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck

# a failing step shows the end of its log
log_tail = { tail -n 40 $(1); false; }

# synthesis
synth_run = $(SYN) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1 || $(call log_tail,$(1)/synth.log)

# layout stages, each a script of the router's commands
layout_run = $(PNR) --run-record $(2).run.json -exit $(1) > $(2).log 2>&1 || $(call log_tail,$(2).log)

# equivalence of a netlist with the rtl, scan held off
eq_reference = $(SYN) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) --remove-port scan_out -o $(4) $(5) > $(4).log 2>&1 || $(call log_tail,$(4).log)
eq_run = cd $(1) && $(EQ) --config job.yaml > eqcheck.log 2>&1 || $(call log_tail,eqcheck.log)

.PHONY: tool-versions
tool-versions:
	@$(SYN) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQ) --version
