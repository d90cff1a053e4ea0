# The bench again under a wrapper that asserts the work FIFO bound at every egress_taken pulse of every destination.
# Sign-off's bench takes no reference into the design, so the wrapper is built here, with the simulator that sign-off
# uses, the two kit cells that the RTL instantiates as plain models, and every run of the top's bench list.
BOUND_BENCH := build/bound_bench
bound_bench_files = $(call design_files,pcx_top) $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcx_top.json"))["bench"]["files"]))')
bound_bench_runs := $(shell python3 -c 'import json; print(" ".join(run.split()[0].split("=")[1] for run in json.load(open("designs/pcx_top.json"))["bench"]["plusargs"]))')

$(BOUND_BENCH)/obj/bench: $(bound_bench_files) tb/pcx_work_fifo_tb.sv tests/cell_models.sv models/$(SRAM).sv designs/pcx_top.json
	rm -rf $(BOUND_BENCH)
	mkdir -p $(BOUND_BENCH)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-ZERODLY \
	  --cc --main --exe --build -j $(NUM_CORES) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(BOUND_BENCH)/obj --prefix Vbench -o bench --top-module pcx_work_fifo_tb \
	  --x-initial unique --x-assign unique -Itb tests/cell_models.sv models/$(SRAM).sv $(bound_bench_files) \
	  tb/pcx_work_fifo_tb.sv > $(BOUND_BENCH)/build.log 2>&1 || { tail -n 20 $(BOUND_BENCH)/build.log; false; }

# Each run must end with the bench's pass line and no error, the wrapper's among them.
.PHONY: bound-bench
bound-bench: $(BOUND_BENCH)/obj/bench
	@pids=""; for run in $(bound_bench_runs); do \
	  extra=$$(python3 -c 'import json,sys; print(" ".join(next(r for r in json.load(open("designs/pcx_top.json"))["bench"]["plusargs"] if r.split()[0] == "+test=" + sys.argv[1]).split()[1:]))' $$run); \
	  { timeout 300 $(BOUND_BENCH)/obj/bench +verilator+seed+1 +test=$$run $$extra > $(BOUND_BENCH)/$$run.log 2>&1; echo $$? > $(BOUND_BENCH)/$$run.rc; } & \
	  pids="$$pids $$!"; \
	done; wait $$pids; \
	failed=0; for run in $(bound_bench_runs); do \
	  if [ "$$(cat $(BOUND_BENCH)/$$run.rc)" = 0 ] && grep -q 'BENCH PASS' $(BOUND_BENCH)/$$run.log && ! grep -q -E '%Error|ERROR|Assertion failed' $(BOUND_BENCH)/$$run.log; then \
	    echo "PASS $$run: $$(grep -m1 -o 'checked at [0-9]* egress_taken pulses' $(BOUND_BENCH)/$$run.log)"; \
	  else failed=1; echo "FAIL $$run"; grep -m3 -E '%Error|ERROR|Assertion failed' $(BOUND_BENCH)/$$run.log; tail -n 3 $(BOUND_BENCH)/$$run.log; fi; \
	done; test $$failed -eq 0
