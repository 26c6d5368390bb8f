# The 4-lane derivative at 900 MHz, release 1.6: release 1.5's function
# with LANES = 4, synthesized against the 900 MHz constraints and laid out
# anew in its own outline

L4_SDC := constraints/ire_func.sdc
L4_PNR := $(L4_DIR)/pnr
L4_SETTINGS := flow/settings_lanes4.tcl
L4_LAYOUT = $(MAKE) PNR_DIR=$(L4_PNR) PNR_NETLIST=$(L4_DIR)/synth/ire.v PNR_SETTINGS=$(L4_SETTINGS) \
	PNR_SETTINGS_BASE=flow/settings.tcl PNR_SDC=$(L4_SDC) PNR_SCHEDULE=flow/skew_schedule_lanes4.txt

.PHONY: lanes4-synth lanes4-place lanes4-check-place lanes4-early lanes4-cts lanes4-route lanes4-final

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
	signoff run signoff/ire_lanes4.toml --early $(L4_PNR)/3_place.def

lanes4-cts: lanes4-synth
	$(L4_LAYOUT) cts

lanes4-route: lanes4-synth
	$(L4_LAYOUT) route

lanes4-final: lanes4-synth
	$(L4_LAYOUT) final
