# mutants of the rtl lines that release 1.5 changed, against the bench, and the proofs of those equal to the change
.PHONY: change-mutants
change-mutants:
	python3 scripts/change_mutants.py --config signoff/pcx_slice.toml --work build/change_mutants --threads $(NUM_CORES)
