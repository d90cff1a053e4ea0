# the patched model's tests and the patched bench of release 1.4.2's copy at both levels, then the mutants of its change
.PHONY: eco2-bench eco2-mutants
eco2-bench: eco2-source
	python3 -m unittest discover -s $(ECO2_SOURCE)/model
	signoff run signoff/pcx_slice_eco2.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/pcx_top_eco2.toml --only lock,design,bench

eco2-mutants: eco2-source
	python3 scripts/credit_mutants.py --config signoff/pcx_slice_eco2.toml --source $(ECO2_SOURCE) --work $(ECO2)/mutants --threads $(NUM_CORES)
