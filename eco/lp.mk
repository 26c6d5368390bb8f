# Sources of the low-power layout: release 1.4's, with the macros' clocks
# gated

LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
LP_SRC_PATCHES := $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES)

.PHONY: lp-sources

lp-sources: $(LP_SRC)/design.json

# Copy and patch again only when a released file or a patch of any change
# differs, the changes' patches in their order. A release that takes
# release 1.5's targets on sources of its own (LP_SRC, LP_SRC_PATCHES)
# makes them by its own rules.
ifeq ($(LP_SRC),$(BUILD)/lp/src)
$(LP_SRC).sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE) $(LP_SRC_PATCHES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_SRC)/design.json: $(LP_SRC).sha256 $(ECO2_SRC)/design.json
	bash scripts/eco_sources.sh $(LP_SRC) $(LP_SRC_PATCHES)
endif

# Break copies of the sources with the patches in tests/gate_rule and run the
# workload on each. The target fails unless the intact copy passes and every
# broken copy stops at the macro clock rule with the port's name.
.PHONY: lp-gate-rule

lp-gate-rule: $(LP_SRC)/design.json tests/gate_rule/run.sh
	SIM_BENCH_FLAGS="$(SIM_BENCH_FLAGS)" bash tests/gate_rule/run.sh $(LP_DIR)/gate-rule $(LP_SRC_PATCHES)
