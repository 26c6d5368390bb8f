# Sources of releases 1.7, 1.8 and 1.9: releases 1.1, 1.5 and 1.6 with
# register writes ordered against the beats that the ingress holds

ORDER_DIR := $(BUILD)/order
ORDER_SRC := $(ORDER_DIR)/src
ORDER_PATCHES := $(sort $(wildcard eco/order/*.patch))
ORDER_1G_DIR := $(BUILD)/order_1g
ORDER_1G_SRC := $(ORDER_1G_DIR)/src
ORDER_L4_DIR := $(BUILD)/order_l4
ORDER_L4_SRC := $(ORDER_L4_DIR)/src
ORDER_LP_PATCHES := $(sort $(wildcard eco/order_lp/*.patch))

.PHONY: order-sources order-1g-sources order-l4-sources

order-sources: $(ORDER_SRC)/design.json
order-1g-sources: $(ORDER_1G_SRC)/design.json
order-l4-sources: $(ORDER_L4_SRC)/design.json

# Copy and patch again only when a released file or a patch of any change
# differs, the changes' patches in their order
$(ORDER_SRC).sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE) $(ECO_PATCHES) $(ORDER_PATCHES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ORDER_SRC)/design.json: $(ORDER_SRC).sha256
	bash scripts/eco_sources.sh $(ORDER_SRC) $(ECO_PATCHES) $(ORDER_PATCHES)

$(ORDER_1G_SRC).sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(ORDER_LP_PATCHES) | sha256sum | \
		cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ORDER_1G_SRC)/design.json: $(ORDER_1G_SRC).sha256
	bash scripts/eco_sources.sh $(ORDER_1G_SRC) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(ORDER_LP_PATCHES)

# The derivative's patches go last, as in release 1.6
$(ORDER_L4_SRC).sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(ORDER_LP_PATCHES) $(L4_PATCHES) | \
		sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ORDER_L4_SRC)/design.json: $(ORDER_L4_SRC).sha256
	bash scripts/eco_sources.sh $(ORDER_L4_SRC) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(ORDER_LP_PATCHES) \
		$(L4_PATCHES)
