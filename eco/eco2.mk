# Sources of the second engineering change

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-sources signoff-eco2-bench eco2-mutants

eco2-sources: $(ECO2_SRC)/design.json

# Copy and patch again only when a released file or a patch of either
# change differs. The copy is the first change's, so its patches go first.
$(ECO2_SRC).sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE) $(ECO_PATCHES) $(ECO2_PATCHES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/design.json: $(ECO2_SRC).sha256 $(ECO_SRC)/design.json
	bash scripts/eco_sources.sh $(ECO2_SRC) $(ECO_PATCHES) $(ECO2_PATCHES)

# Judge the lock, the design description and the testbench of the patched
# copy on the 1 GHz grade
SIGNOFF_ECO2_BENCH = signoff run signoff/ire_1g_eco2.toml --only lock,design,bench --out $(BUILD)/signoff-eco2-bench
signoff-eco2-bench: eco2-sources
	$(SIGNOFF_ECO2_BENCH)

# Run the bench on every mutant of the change's own lines
ECO2_MUTANTS = python3 scripts/eco2_mutants.py --src $(ECO2_SRC) --patch eco/eco2/rtl.patch \
	--out $(ECO2_DIR)/mutants --threads 4
eco2-mutants: eco2-sources scripts/eco2_mutants.py
	$(ECO2_MUTANTS)
