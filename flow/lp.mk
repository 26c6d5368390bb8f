# Low-power layout of the 1 GHz grade, release 1.5: release 1.4's function
# with its macros' clocks gated, synthesized and laid out anew in the
# grade's floorplan, with the grade's spares, and power recovered in the
# clock-tree stage and on the routed layout

LP_SDC := $(G1_SDC)
LP_PNR := $(LP_DIR)/pnr
LP_SETTINGS := flow/settings_lp.tcl
LP_SETTINGS_BASE := flow/settings.tcl flow/settings_1g.tcl
LP_SIGNOFF := ire_1g_lp
LP_LAYOUT = $(MAKE) PNR_DIR=$(LP_PNR) PNR_NETLIST=$(LP_DIR)/synth/ire.v PNR_SETTINGS=$(LP_SETTINGS) \
	PNR_SETTINGS_BASE="$(LP_SETTINGS_BASE)" PNR_SDC=$(LP_SDC) PNR_SCHEDULE=flow/skew_schedule_1g.txt

.PHONY: lp-synth lp-place lp-check-place lp-early lp-cts lp-route lp-final

# Synthesize the sources against the grade's constraints. The timing
# models' writer leaves out an arc that starts at a cell's own output, and
# the full adder's sum (SN) is timed from its carry (CON), so a port path
# through it read up to 29 ps early in the models. The full adder is the
# kit's one such cell that synthesis may use, and it is barred.
LP_SYNTH_OPTIONS := -dont_use 'FAx1_ASAP7_75t_*'
$(eval $(call eco1_synthesis,$(LP_DIR)/synth,$(LP_SRC)/rtl,$(LP_SYNTH_OPTIONS),$(LP_SDC)))
$(LP_DIR)/synth/inputs.sha256: | $(LP_SRC)/design.json

lp-synth: $(LP_DIR)/synth/ire.v

lp-place: lp-synth
	$(LP_LAYOUT) place

lp-check-place: lp-synth
	$(LP_LAYOUT) check-place

lp-early: lp-place
	signoff run signoff/$(LP_SIGNOFF).toml --early $(LP_PNR)/3_place.def

lp-cts: lp-synth
	$(LP_LAYOUT) cts

lp-route: lp-synth
	$(LP_LAYOUT) route

lp-final: lp-synth
	$(LP_LAYOUT) final

# Break a layout's power on the workload down from its sign-off report, at
# TT and SS. OpenROAD's own timer runs the per-instance power, since the
# router's has no call for it. The macros' fixed figure of the limits is
# that of the 1 GHz grade unless a sixth argument gives another.
POWER_MACRO_MW := 67.92

define power_breakdown
.PHONY: power-breakdown-$(1)
power-breakdown-$(1): flow/power_breakdown.tcl scripts/power_breakdown.py scripts/routed_netlist.py | $(2) $(3)/report.json
	@mkdir -p $(BUILD)/power/$(1)
	@for corner in TT SS; do \
		PB_DEF=$(2) PB_SPEF=$(3)/parasitics/$$$$corner.spef PB_ACTIVITY=$(3)/activity/activity.tcl \
		PB_PORTS=$(3)/power/ports.sdc PB_CORNER=$$$$corner PB_OUT=$(BUILD)/power/$(1)/$$$$corner.tsv \
		PB_CLOCK_PINS=$$$$([ $$$$corner = TT ] && echo 1 || echo 0) \
		openroad -threads 4 -no_splash -exit flow/power_breakdown.tcl > $(BUILD)/power/$(1)/$$$$corner.log 2>&1 & \
	done; wait
	@for corner in TT SS; do grep -h 'power_breakdown: .* written' $(BUILD)/power/$(1)/$$$$corner.log || \
		{ tail -5 $(BUILD)/power/$(1)/$$$$corner.log; exit 1; }; done
	python3 scripts/power_breakdown.py --report $(3)/report.json --typical $(BUILD)/power/$(1)/TT.tsv \
		--slow $(BUILD)/power/$(1)/SS.tsv --netlist $(4) --macro-mw $(or $(6),$(POWER_MACRO_MW)) \
		--title "Power of release $(1)" --run $(5) > doc/power_$(1).rst
endef

$(eval $(call power_breakdown,1.4,$(ECO2_PNR)/final.def,$(BUILD)/signoff/ire_1g_eco2,$(ECO2_PNR)/final.v,signoff-12))
$(eval $(call power_breakdown,1.5,$(LP_PNR)/final.def,$(BUILD)/signoff/ire_1g_lp,$(LP_PNR)/final.v,signoff-lp-2))

# The project's own checks of the low-power layout: the skew schedule by
# macro, the bench at 1 ns, the macro clock rule on broken copies, the
# equivalence proof, all 816 spares free and in their places, the macro
# gates' connections and the proof of the gated wrappers, clock slew on the
# sign-off's extraction, scan shift, four-state and an SLVT share of at
# most 6%, and the floorplan with every clock cell reaching a pin
.PHONY: lp-checks lp-schedule lp-bench lp-check-spares lp-check-gates lp-check-clock-cells

LP_SLVT_LIMIT := 6

lp-checks: lp-schedule lp-bench lp-gate-rule lp-equiv lp-check-spares lp-check-gates lp-gate-proof
	@status=0; \
	python3 scripts/check_floorplan.py --def $(LP_PNR)/final.def --settings flow/settings.tcl \
		--chains $(LP_PNR)/scan_chains_cts.txt || status=1; \
	$(MAKE) lp-check-clock-cells || status=1; \
	$(MAKE) check-clock-slew CLOCK_SLEW_DIR=$(LP_PNR) CLOCK_SLEW_SETTINGS=$(LP_SETTINGS) \
		CLOCK_SLEW_PARASITICS=$(BUILD)/signoff/$(LP_SIGNOFF)/parasitics || status=1; \
	$(MAKE) -k own-checks OWN_BUILD=$(LP_DIR) OWN_NETLIST=$(LP_PNR)/final.v \
		OWN_CHAINS=$(LP_PNR)/scan_chains_cts.txt OWN_SLVT_LIMIT=$(LP_SLVT_LIMIT) || status=1; \
	exit $$status

# Skew schedule at both corners at each macro's own pins, behind its gates,
# then on the placed layout, which has no tree and must fail
lp-schedule: lp-final
	$(call check_schedule,$(LP_PNR),$(LP_SETTINGS),the placed layout)

# Every run of the bench on release 1.5's RTL at 1 ns
lp-bench: lp-sources scripts/bench_runs.py
	@runs=$$(python3 scripts/bench_runs.py $(LP_SRC)/design.json --period-ns $(G1_BENCH_PERIOD)) && \
	BUILD=$(abspath $(LP_DIR)) bash $(LP_SRC)/tb/run.sh $$runs

# Every spare free, in the grade's groups and clusters, then the grade's
# edited copy, on which every verdict must fail
lp-check-spares: lp-final
	$(MAKE) g1-check-spares G1_PNR=$(LP_PNR) G1_SPARES_DEF=$(LP_PNR)/final.def

# Each macro clock pin behind a gate of its own, enabled by the macro's own
# enable, opened by scan_en and clocked by clk_core, then two copies with
# one gate broken, which must fail
define check_macro_gates
	python3 scripts/check_macro_gates.py $(1)/final.v
	@for edit in test-enable enable; do \
		echo "check-macro-gates: checking a copy with one gate's $$edit changed, which must fail"; \
		python3 scripts/macro_gate_copy.py $(1)/final.v $(1)/gates_$$edit.v --edit $$edit || exit 1; \
		if python3 scripts/check_macro_gates.py $(1)/gates_$$edit.v > $(1)/gates_$$edit.log 2>&1; then \
			echo "check-macro-gates: the copy passed"; exit 1; fi; \
		grep "check_macro_gates: FAIL $$(echo $$edit | tr - ' '):" $(1)/gates_$$edit.log || \
			{ echo "check-macro-gates: no failure of $$edit, see $(1)/gates_$$edit.log"; exit 1; }; \
	done
	@echo "check-macro-gates: both copies failed as they must"
endef

lp-check-gates: lp-final scripts/check_macro_gates.py scripts/macro_gate_copy.py scripts/routed_netlist.py
	$(call check_macro_gates,$(LP_PNR))

include tools/lp.mk

# Show the floorplan check failing on a copy of the layout with a clock
# buffer beside the root that drives nothing
lp-check-clock-cells: scripts/clock_cell_copy.py scripts/check_floorplan.py
	@mkdir -p $(LP_DIR)/checks
	python3 scripts/clock_cell_copy.py --def $(LP_PNR)/final.def --out $(LP_DIR)/checks/unloaded_root.def
	@if python3 scripts/check_floorplan.py --def $(LP_DIR)/checks/unloaded_root.def --settings flow/settings.tcl \
		> $(LP_DIR)/checks/unloaded_root.log 2>&1; then \
		echo "lp-check-clock-cells: the copy passed"; exit 1; fi
	@grep 'FAIL clock cells' $(LP_DIR)/checks/unloaded_root.log || \
		{ echo "lp-check-clock-cells: no verdict, see $(LP_DIR)/checks/unloaded_root.log"; exit 1; }
	@echo "lp-check-clock-cells: the copy failed as it must"
