# sources of the functional change: a copy of the released rtl, bench and model with the patches of eco/ applied
ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb tests model models designs
ECO_TREE_FILES := $(shell find $(ECO_TREES) -type f -not -name '*.pyc')

$(ECO)/source.sha: $(ECO_PATCHES) $(ECO_TREE_FILES) scripts/eco_design.py FORCE
	$(stamp)

$(ECO)/pcx_slice.json $(ECO)/pcx_top.json &: $(ECO)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREES) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch; done
	python3 scripts/eco_design.py $(ECO_SOURCE)/designs/pcx_slice.json --root $(ECO_SOURCE) --out $(ECO)/pcx_slice.json
	python3 scripts/eco_design.py $(ECO_SOURCE)/designs/pcx_top.json --root $(ECO_SOURCE) --out $(ECO)/pcx_top.json

.PHONY: eco-source
eco-source: $(ECO)/pcx_slice.json $(ECO)/pcx_top.json

# the patched model's tests and the patched bench at both levels, then the mutants of the change
.PHONY: eco-bench eco-mutants
eco-bench: eco-source
	python3 -m unittest discover -s $(ECO_SOURCE)/model
	signoff run signoff/pcx_slice_eco.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/pcx_top_eco.toml --only lock,design,bench

eco-mutants: eco-source
	python3 scripts/eco_mutants.py --config signoff/pcx_slice_eco.toml --work $(ECO)/mutants --threads $(NUM_CORES)
