# Sources of the 4-lane derivative: release 1.5's, with the top's default
# LANES set to 4 and the bench building that default with no parameter on
# its instance

L4_DIR := $(BUILD)/lanes4
L4_SRC := $(L4_DIR)/src
L4_PATCHES := $(sort $(wildcard eco/lanes4/*.patch))

.PHONY: lanes4-sources

lanes4-sources: $(L4_SRC)/design.json

# Copy and patch again only when a released file or a patch of any change
# differs, the changes' patches in their order. A release that takes
# release 1.6's targets on sources of its own (L4_SRC) makes them by its
# own rules.
ifeq ($(L4_SRC),$(BUILD)/lanes4/src)
$(L4_SRC).sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(L4_PATCHES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(L4_SRC)/design.json: $(L4_SRC).sha256 $(LP_SRC)/design.json
	bash scripts/eco_sources.sh $(L4_SRC) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(L4_PATCHES)
endif
