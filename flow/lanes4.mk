# The 4-lane derivative at 900 MHz, release 1.6: release 1.5's function
# with LANES = 4, synthesized against the 900 MHz constraints and laid out
# anew in its own outline

L4_SDC := constraints/ire_func.sdc
L4_PNR := $(L4_DIR)/pnr
L4_SETTINGS := flow/settings_lanes4.tcl
L4_SETTINGS_BASE := flow/settings.tcl
L4_SIGNOFF := ire_lanes4
L4_LAYOUT = $(MAKE) PNR_DIR=$(L4_PNR) PNR_NETLIST=$(L4_DIR)/synth/ire.v PNR_SETTINGS=$(L4_SETTINGS) \
	PNR_SETTINGS_BASE="$(L4_SETTINGS_BASE)" PNR_SDC=$(L4_SDC) PNR_SCHEDULE=flow/skew_schedule_lanes4.txt

.PHONY: lanes4-picture lanes4-synth lanes4-place lanes4-check-place lanes4-early lanes4-cts lanes4-route lanes4-final

# Synthesize the sources against the 900 MHz constraints, with the full
# adder barred for the timing models' sake as in release 1.5
$(eval $(call eco1_synthesis,$(L4_DIR)/synth,$(L4_SRC)/rtl,$(LP_SYNTH_OPTIONS)))
$(L4_DIR)/synth/inputs.sha256: | $(L4_SRC)/design.json

lanes4-synth: $(L4_DIR)/synth/ire.v

lanes4-place: lanes4-synth
	$(L4_LAYOUT) place

lanes4-check-place: lanes4-synth
	$(L4_LAYOUT) check-place

lanes4-early: lanes4-place
	signoff run signoff/$(L4_SIGNOFF).toml --early $(L4_PNR)/3_place.def

lanes4-cts: lanes4-synth
	$(L4_LAYOUT) cts

lanes4-route: lanes4-synth
	$(L4_LAYOUT) route

lanes4-final: lanes4-synth
	$(L4_LAYOUT) final

lanes4-picture: lanes4-synth
	$(L4_LAYOUT) picture PNR_PICTURE_WIDTH=1000

# The project's own checks of the derivative: the skew schedule by macro,
# the equivalence proof, the macro gates' connections, clock slew on the
# sign-off's extraction, scan shift, four-state and the SLVT share, and the
# floorplan with every clock cell reaching a pin
.PHONY: lanes4-checks lanes4-schedule lanes4-check-gates lanes4-check-floorplan

lanes4-checks: lanes4-schedule lanes4-equiv lanes4-check-gates
	@status=0; \
	python3 scripts/check_floorplan.py --def $(L4_PNR)/final.def --settings $(L4_SETTINGS) \
		--chains $(L4_PNR)/scan_chains_cts.txt || status=1; \
	$(MAKE) check-clock-slew CLOCK_SLEW_DIR=$(L4_PNR) CLOCK_SLEW_SETTINGS=$(L4_SETTINGS) \
		CLOCK_SLEW_PARASITICS=$(BUILD)/signoff/$(L4_SIGNOFF)/parasitics || status=1; \
	$(MAKE) -k own-checks OWN_BUILD=$(L4_DIR) OWN_NETLIST=$(L4_PNR)/final.v \
		OWN_CHAINS=$(L4_PNR)/scan_chains_cts.txt || status=1; \
	exit $$status

# Skew schedule at both corners at each macro's own pins, then on the
# placed layout, which has no tree and must fail
lanes4-schedule: lanes4-final
	$(call check_schedule,$(L4_PNR),$(L4_SETTINGS),the placed layout)

lanes4-check-gates: lanes4-final scripts/check_macro_gates.py scripts/macro_gate_copy.py scripts/routed_netlist.py
	$(call check_macro_gates,$(L4_PNR))

# Hold the placed layout to the floorplan and scan plan, then show that the
# check fails on a copy with the slot tile's first macro turned the wrong way
lanes4-check-floorplan: lanes4-place
	python3 scripts/check_floorplan.py --def $(L4_PNR)/3_place.def --settings $(L4_SETTINGS) \
		--chains $(L4_PNR)/scan_chains.txt
	@echo "lanes4-check-floorplan: checking a copy with one slot macro flipped, which must fail"
	@perl -pe 'if (!$$flipped && /u_slot_table\S* fakeregfile_128x64 .* FN \+ HALO/) { s/ FN \+ HALO/ N + HALO/; $$flipped = 1 }' \
		$(L4_PNR)/3_place.def > $(L4_PNR)/flipped.def
	@if python3 scripts/check_floorplan.py --def $(L4_PNR)/flipped.def --settings $(L4_SETTINGS) \
		--chains $(L4_PNR)/scan_chains.txt > $(L4_PNR)/flipped.log 2>&1; then \
		echo "lanes4-check-floorplan: the flipped copy passed"; exit 1; fi
	@grep -m 3 FAIL $(L4_PNR)/flipped.log
	@echo "lanes4-check-floorplan: the flipped copy failed as it must"
	@echo "lanes4-check-floorplan: checking a copy with one pass-through register in the field, which must fail"
	@perl -pe 'if (!$$moved && /^\s*- u_pass\.\S+ \S+ .*PLACED \( \d+ /) { s/PLACED \( \d+ /PLACED ( 80000 /; $$moved = 1 }' \
		$(L4_PNR)/3_place.def > $(L4_PNR)/moved_stage.def
	@if python3 scripts/check_floorplan.py --def $(L4_PNR)/moved_stage.def --settings $(L4_SETTINGS) \
		--chains $(L4_PNR)/scan_chains.txt > $(L4_PNR)/moved_stage.log 2>&1; then \
		echo "lanes4-check-floorplan: the moved copy passed"; exit 1; fi
	@grep -m 3 FAIL $(L4_PNR)/moved_stage.log
	@echo "lanes4-check-floorplan: the moved copy failed as it must"

include tools/lanes4.mk

# Power of the derivative on the workload by instance, at TT and SS, with
# the macros' fixed 61 mW of the limits at 900 MHz
$(eval $(call power_breakdown,1.6,$(L4_PNR)/final.def,$(BUILD)/signoff/ire_lanes4,$(L4_PNR)/final.v,lanes4-layout-1,61.0))
