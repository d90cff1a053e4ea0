# sources of release 1.4.2's change: a copy of release 1.4.1's patched sources with the patches of eco/dropped_credit
# applied. Release 1.4.1's own copy (build/eco/source) stays as it is, and is its own change's reference.
ECO2 := build/eco2
ECO2_SOURCE := $(ECO2)/source
ECO2_PATCHES := $(sort $(wildcard eco/dropped_credit/*.patch))

$(ECO2)/source.sha: $(ECO2_PATCHES) build/eco/pcx_slice.json build/eco/pcx_top.json build/eco/source.sha scripts/eco_design.py FORCE
	$(stamp)

$(ECO2)/pcx_slice.json $(ECO2)/pcx_top.json &: $(ECO2)/source.sha
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(addprefix build/eco/source/,rtl tb tests model models designs) $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SOURCE) < $$patch; done
	python3 scripts/eco_design.py $(ECO2_SOURCE)/designs/pcx_slice.json --root $(ECO2_SOURCE) --out $(ECO2)/pcx_slice.json
	python3 scripts/eco_design.py $(ECO2_SOURCE)/designs/pcx_top.json --root $(ECO2_SOURCE) --out $(ECO2)/pcx_top.json

.PHONY: eco2-source
eco2-source: $(ECO2)/pcx_slice.json $(ECO2)/pcx_top.json
