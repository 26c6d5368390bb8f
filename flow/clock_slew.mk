# Clock slew on the final layout

CLOCK_SLEW_DIR ?= $(BUILD)/g1/pnr
CLOCK_SLEW_SETTINGS ?= flow/settings_1g.tcl
CLOCK_SLEW_LOGS ?= $(CLOCK_SLEW_DIR)/clock_slew
# Folder of the sign-off's extraction (SS.spef, FF.spef), if not the layout's own
CLOCK_SLEW_PARASITICS ?=
CLOCK_SLEW_CORNERS := ss ff
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_LOW := 20

# Slew limit of every clock pin in the 1 GHz grade, a tenth of the period.
# The constraints don't carry it, since neither the timing models' writer
# nor the sign-off's slew check applies a clock-path limit.
CLOCK_SLEW_TARGET ?= 100

CLOCK_SLEW_RUN = PNR_SETTINGS=$(CLOCK_SLEW_SETTINGS) CLOCK_SLEW_DIR=$(CLOCK_SLEW_DIR) CLOCK_SLEW_PARASITICS=$(CLOCK_SLEW_PARASITICS) \
	$(PNR) -threads 4 -no_splash -exit scripts/check_clock_slew.tcl

.PHONY: check-clock-slew

# Read every clock network pin at each corner and mode, one session each,
# then the slow functional corner against a limit of 20 ps, which must fail
check-clock-slew: $(CLOCK_SLEW_DIR)/final.odb $(addprefix $(CLOCK_SLEW_DIR)/final_,$(addsuffix .spef,$(CLOCK_SLEW_CORNERS))) \
		$(CLOCK_SLEW_SETTINGS) scripts/check_clock_slew.tcl
	@mkdir -p $(CLOCK_SLEW_LOGS)
	@status=0; \
	for corner in $(CLOCK_SLEW_CORNERS); do for mode in $(CLOCK_SLEW_MODES); do \
		log=$(CLOCK_SLEW_LOGS)/$${corner}_$$mode.log; \
		echo "check-clock-slew: reading the clock pins at $$corner in $$mode mode"; \
		CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_TARGET) $(CLOCK_SLEW_RUN) \
			> $$log 2>&1 || status=1; \
		grep 'clock_slew: ' $$log; \
		grep -q "^clock_slew: $$corner $$mode: .* PASS$$" $$log || status=1; \
		grep -q "^clock_slew: $$corner $$mode: .*\(PASS\|FAIL\)$$" $$log || tail -5 $$log; \
	done; done; \
	[ $$status = 0 ] || { echo "check-clock-slew: FAIL, see $(CLOCK_SLEW_LOGS)"; exit 1; }
	@echo "check-clock-slew: checking against a limit of $(CLOCK_SLEW_LOW) ps, which must fail"
	@if CLOCK_SLEW_CORNER=ss CLOCK_SLEW_MODE=func CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LOW) $(CLOCK_SLEW_RUN) \
		> $(CLOCK_SLEW_LOGS)/low_limit.log 2>&1; then \
		echo "check-clock-slew: the limit of $(CLOCK_SLEW_LOW) ps passed"; exit 1; fi
	@grep '^clock_slew: ss func: .* pins read, .* FAIL$$' $(CLOCK_SLEW_LOGS)/low_limit.log || \
		{ echo "check-clock-slew: no verdict, see $(CLOCK_SLEW_LOGS)/low_limit.log"; exit 1; }
	@echo "check-clock-slew: the limit of $(CLOCK_SLEW_LOW) ps failed as it must"
