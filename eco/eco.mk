# Sources of the first engineering change

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/cells/*.sv tests/cases/*)) \
	tb/run.sh design.json scripts/eco_sources.sh

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/design.json

# Copy and patch again only when a released file or a patch changes
$(ECO_SRC).sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE) $(ECO_PATCHES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO_SRC).sha256
	bash scripts/eco_sources.sh $(ECO_SRC) $(ECO_PATCHES)
