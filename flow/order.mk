# Releases 1.7, 1.8 and 1.9

# Release 1.7: release 1.1's function with the ordering fix, laid out anew
# with release 1.0's settings, constraints and skew schedule
ORDER_PNR := $(ORDER_DIR)/pnr
ORDER_LAYOUT = $(MAKE) PNR_DIR=$(ORDER_PNR) PNR_NETLIST=$(ORDER_DIR)/synth/ire.v

.PHONY: order-synth order-place order-check-place order-check-floorplan order-early order-cts order-route \
	order-final order-checks order-schedule

$(eval $(call eco1_synthesis,$(ORDER_DIR)/synth,$(ORDER_SRC)/rtl,))
$(ORDER_DIR)/synth/inputs.sha256: | $(ORDER_SRC)/design.json

order-synth: $(ORDER_DIR)/synth/ire.v

order-place: order-synth
	$(ORDER_LAYOUT) place

order-check-place: order-synth
	$(ORDER_LAYOUT) check-place

order-check-floorplan: order-synth
	$(ORDER_LAYOUT) check-floorplan

order-early: order-place
	signoff run signoff/ire_order.toml --early $(ORDER_PNR)/3_place.def

order-cts: order-synth
	$(ORDER_LAYOUT) cts

order-route: order-synth
	$(ORDER_LAYOUT) route

order-final: order-synth
	$(ORDER_LAYOUT) final

# Own checks: skew schedule, equivalence, floorplan, scan shift, four-state
# and SLVT share
order-checks: order-schedule order-equiv
	@status=0; \
	python3 scripts/check_floorplan.py --def $(ORDER_PNR)/final.def --settings flow/settings.tcl \
		--chains $(ORDER_PNR)/scan_chains_cts.txt || status=1; \
	$(MAKE) -k own-checks OWN_BUILD=$(ORDER_DIR) OWN_NETLIST=$(ORDER_PNR)/final.v \
		OWN_CHAINS=$(ORDER_PNR)/scan_chains_cts.txt || status=1; \
	exit $$status

order-schedule: order-final
	$(ORDER_LAYOUT) schedule

# Release 1.8: release 1.5's targets on its own sources and folder
ORDER_1G = $(MAKE) LP_DIR=$(ORDER_1G_DIR) LP_SRC=$(ORDER_1G_SRC) \
	LP_SRC_PATCHES="$(LP_SRC_PATCHES) $(ORDER_LP_PATCHES)" LP_PROOF_DIR=$(ORDER_1G_DIR)/proof LP_SIGNOFF=ire_1g_order \
	LP_SETTINGS=flow/settings_order_1g.tcl LP_SETTINGS_BASE="flow/settings.tcl flow/settings_1g.tcl flow/settings_lp.tcl"

ORDER_1G_TARGETS := synth place check-place early cts route final checks schedule bench gate-rule equiv \
	check-spares check-gates gate-proof check-clock-cells

.PHONY: $(addprefix order-1g-,$(ORDER_1G_TARGETS))

$(addprefix order-1g-,$(ORDER_1G_TARGETS)): order-1g-%:
	$(ORDER_1G) lp-$*

# Hold release 1.8's placed spare cells to their plan, with the edited copy
# that must fail on every verdict
.PHONY: order-1g-check-spares-place

order-1g-check-spares-place: order-1g-place
	$(MAKE) g1-check-spares G1_PNR=$(ORDER_1G_DIR)/pnr G1_SPARES_DEF=$(ORDER_1G_DIR)/pnr/3_place.def

# Release 1.9: release 1.6's targets on its own sources and folder
ORDER_L4 = $(MAKE) L4_DIR=$(ORDER_L4_DIR) L4_SRC=$(ORDER_L4_SRC) L4_SIGNOFF=ire_lanes4_order \
	L4_SETTINGS=flow/settings_order_l4.tcl L4_SETTINGS_BASE="flow/settings.tcl flow/settings_lanes4.tcl"

ORDER_L4_TARGETS := synth place check-place early cts route final checks schedule equiv equiv-place \
	check-gates check-floorplan picture

.PHONY: $(addprefix order-l4-,$(ORDER_L4_TARGETS))

$(addprefix order-l4-,$(ORDER_L4_TARGETS)): order-l4-%:
	$(ORDER_L4) lanes4-$*

# Release 1.5's sources, whose 8-lane RTL the routed proof must fail against
order-l4-equiv order-l4-checks: lp-sources

# Power by instance on the workload, from each release's sign-off report,
# which names the run that made it: make power-breakdown-1.8 POWER_RUN=NAME
ORDER_POWER_RUN = $(or $(POWER_RUN),$(error power-breakdown: name the sign-off's run as POWER_RUN))
ORDER_1G_FINAL := $(ORDER_1G_DIR)/pnr/final
ORDER_L4_FINAL := $(ORDER_L4_DIR)/pnr/final

$(eval $(call power_breakdown,1.8,$(ORDER_1G_FINAL).def,$(BUILD)/signoff/ire_1g_order,$(ORDER_1G_FINAL).v,$$(ORDER_POWER_RUN)))
$(eval $(call power_breakdown,1.9,$(ORDER_L4_FINAL).def,$(BUILD)/signoff/ire_lanes4_order,$(ORDER_L4_FINAL).v,$$(ORDER_POWER_RUN),61.0))

include tools/order.mk
