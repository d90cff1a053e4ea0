# formal proofs of the slice's rtl and of the work fifo bound
FORMAL := build/formal
FORMAL_BASE := 6f574c2
SLICE_FILES := $(call design_files,pcx_slice)

# $(1) folder, $(2) patch files of the base commit, applied in order
define formal_reference
	rm -rf $(1)
	mkdir -p $(1)
	git archive $(FORMAL_BASE) rtl | tar -x -C $(1)
	for patch in $(2); do git show $(FORMAL_BASE):$$patch | patch -p1 --no-backup-if-mismatch -s -d $(1); done
endef

# $(1) reference folder, $(2) run folder. Only eqy's own PASS line passes a run, so an unknown partition fails it.
define slice_equivalence
	mkdir -p $(2)
	sed -e 's|@CELLS@|$(CURDIR)/formal/cells.sv|' \
	  -e 's|@REFERENCE@|$(addprefix $(CURDIR)/$(1)/,$(SLICE_FILES))|' \
	  -e 's|@SOURCES@|$(addprefix $(CURDIR)/,$(SLICE_FILES))|' formal/slice_equivalence.eqy > $(2)/slice.eqy
	cd $(2) && eqy -f -j $(NUM_CORES) slice.eqy > slice.log 2>&1 || true
endef

# release 1.4.2's slice: release 1.4's rtl with the domain error and dropped credit patches
.PHONY: rtl-equivalence rtl-equivalence-cases
rtl-equivalence:
	$(call formal_reference,$(FORMAL)/release_1_4_2,eco/domain_error_rtl.patch eco/dropped_credit/rtl.patch)
	$(call slice_equivalence,$(FORMAL)/release_1_4_2,$(FORMAL)/equivalence)
	grep -q 'DONE (PASS, rc=0)' $(FORMAL)/equivalence/slice.log || { tail -n 20 $(FORMAL)/equivalence/slice.log; false; }
	@echo "rtl-equivalence: rtl/ equals release 1.4.2's slice"

# each reference lacks one change, and each proof must end on a partition that differs
rtl-equivalence-cases:
	$(call formal_reference,$(FORMAL)/without_domain_error,eco/dropped_credit/rtl.patch)
	$(call formal_reference,$(FORMAL)/without_dropped_credit,eco/domain_error_rtl.patch)
	$(call slice_equivalence,$(FORMAL)/without_domain_error,$(FORMAL)/equivalence_without_domain_error)
	$(call slice_equivalence,$(FORMAL)/without_dropped_credit,$(FORMAL)/equivalence_without_dropped_credit)
	for case in without_domain_error without_dropped_credit; do \
	  log=$(FORMAL)/equivalence_$$case/slice.log; \
	  grep -q 'DONE (FAIL, rc=' $$log || { echo "$$case: no failing partition"; tail -n 5 $$log; exit 1; }; \
	  grep 'Failed to prove equivalence of partition' $$log | sed "s/^/$$case: /"; \
	done
	@echo "rtl-equivalence-cases: both references differ from rtl/"

# work fifo bound of one destination, on rtl/ and on release 1.4.1's credit rule

# $(1) egress source, $(2) run name, $(3) task. Only sby's own PASS line passes a task, and a model in which the
# reader left a signal undriven (a free value in the proof) fails it.
define fifo_bound
	mkdir -p $(FORMAL)
	sed -e 's|@RTL@|$(CURDIR)/rtl|' -e 's|@FORMAL@|$(CURDIR)/formal|' -e 's|@EGRESS@|$(CURDIR)/$(1)|' \
	  formal/fifo_bound.sby > $(FORMAL)/$(2).sby
	cd $(FORMAL) && timeout 1800 sby -f $(2).sby $(3) > $(2)_$(3).log 2>&1 || true
	! grep -l 'anyseq_auto_setundef' $(FORMAL)/$(2)_$(3)/model/design_prep.il
endef

# the control task proves the credit and fifo bounds by induction
.PHONY: fifo-bound fifo-bound-case
fifo-bound:
	$(call fifo_bound,rtl/pcx_egress.sv,fifo_bound,control)
	grep -q 'DONE (PASS, rc=0)' $(FORMAL)/fifo_bound_control.log || { tail -n 20 $(FORMAL)/fifo_bound_control.log; exit 1; }
	@echo "fifo-bound: every property proved"

# release 1.4's egress carries 1.4.1's credit rule. The control task and the bound alone must each end on a
# counterexample.
fifo-bound-case:
	mkdir -p $(FORMAL)/release_1_4_1
	git show $(FORMAL_BASE):rtl/pcx_egress.sv > $(FORMAL)/release_1_4_1/pcx_egress.sv
	$(call fifo_bound,$(FORMAL)/release_1_4_1/pcx_egress.sv,fifo_bound_case,control)
	$(call fifo_bound,$(FORMAL)/release_1_4_1/pcx_egress.sv,fifo_bound_case,bound)
	for task in control bound; do \
	  grep -q 'DONE (FAIL, rc=' $(FORMAL)/fifo_bound_case_$$task.log || { tail -n 20 $(FORMAL)/fifo_bound_case_$$task.log; exit 1; }; \
	  grep 'failed assertion' $(FORMAL)/fifo_bound_case_$$task.log; \
	done
	@echo "fifo-bound-case: 1.4.1's credit rule breaks the bound"
