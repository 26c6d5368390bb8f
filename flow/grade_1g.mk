# Speed grade at 1 GHz

G1_DIR := $(BUILD)/g1
G1_SDC := constraints/ire_1g_func.sdc
G1_PNR := $(G1_DIR)/pnr
G1_LAYOUT = $(MAKE) PNR_DIR=$(G1_PNR) PNR_NETLIST=$(G1_DIR)/synth/ire.v PNR_SETTINGS=flow/settings_1g.tcl \
	PNR_SETTINGS_BASE=flow/settings.tcl PNR_SDC=$(G1_SDC) PNR_SCHEDULE=flow/skew_schedule_1g.txt

.PHONY: g1-synth g1-place g1-check-place g1-early g1-cts g1-route g1-final

# Synthesize release 1.1's RTL against the grade's constraints
$(eval $(call eco1_synthesis,$(G1_DIR)/synth,$(ECO1_RTL),,$(G1_SDC)))

g1-synth: $(G1_DIR)/synth/ire.v

# Lay out the grade with the release's stages and the grade's settings
g1-place: g1-synth
	$(G1_LAYOUT) place

# Hold the grade's placed design to its constraints and write its placed
# netlist, then judge its constraints and taps before routing
g1-check-place: g1-synth
	$(G1_LAYOUT) check-place

g1-early: g1-place
	signoff run signoff/ire_1g.toml --early $(G1_PNR)/3_place.def

# Run release 1.1's testbench on its RTL with clk_core at the grade's
# period, every run of the design description, so that the throughput and
# the crossings are seen at 1 GHz
.PHONY: g1-bench
G1_BENCH_PERIOD := 1.0

g1-bench: eco-sources scripts/bench_runs.py
	@runs=$$(python3 scripts/bench_runs.py $(ECO_SRC)/design.json --period-ns $(G1_BENCH_PERIOD)) && \
	BUILD=$(abspath $(G1_DIR)) bash $(ECO_SRC)/tb/run.sh $$runs

g1-cts: g1-synth
	$(G1_LAYOUT) cts

g1-route: g1-synth
	$(G1_LAYOUT) route

g1-final: g1-synth
	$(G1_LAYOUT) final

# Hold the grade's spare cells to their plan, then a copy edited so that
# each verdict must fail: a group renamed, a spare moved into a tile
# channel, an input untied, a cell swapped, a spare left unfixed, an output
# loaded and a flip-flop's clock taken off
.PHONY: g1-check-spares g1-check-spares-place
G1_SPARES_DEF ?= $(G1_PNR)/final.def
G1_SPARES_SETTINGS ?= flow/settings_1g.tcl
G1_CHECK_SPARES = python3 scripts/check_spares.py --settings $(G1_SPARES_SETTINGS)
G1_SPARES_EDIT = s/spare_spread_15_/spare_spread_99_/g; \
	s/^(\s*- spare_registers_0_1 \S+ \+ FIXED \( )\d+ \d+/$${1}30024 40230/; \
	s/ \( spare_registers_0_2 A \)//; \
	s/^(\s*- spare_registers_0_3 )INVx3/$${1}BUFx3/; \
	s/^(\s*- spare_registers_0_4 \S+ \+ )FIXED/$${1}PLACED/; \
	s/ \( spare_registers_0_tie L \)/ ( spare_registers_0_tie L ) ( spare_registers_0_5 Y )/; \
	s/ \( spare_registers_0_20 CLK \)//
G1_SPARES_VERDICTS = groups,group contents,count by function,inputs tied,clocks,outputs open,fixed,reach registers,keep-outs

g1-check-spares: scripts/check_spares.py
	$(G1_CHECK_SPARES) --def $(G1_SPARES_DEF)
	@echo "check-spares: checking an edited copy, on which every verdict must fail"
	@perl -pe '$(G1_SPARES_EDIT)' $(G1_SPARES_DEF) > $(G1_PNR)/spares_bad.def
	@if $(G1_CHECK_SPARES) --def $(G1_PNR)/spares_bad.def > $(G1_PNR)/spares_bad.log 2>&1; then \
		echo "check-spares: the edited copy passed"; exit 1; fi
	@verdicts="$(G1_SPARES_VERDICTS)"; IFS=,; for verdict in $$verdicts; do \
		grep "check_spares: FAIL $$verdict:" $(G1_PNR)/spares_bad.log || \
			{ echo "check-spares: no failure of $$verdict, see $(G1_PNR)/spares_bad.log"; exit 1; }; \
	done
	@echo "check-spares: the edited copy failed on every verdict as it must"

g1-check-spares-place: g1-place
	$(MAKE) g1-check-spares G1_SPARES_DEF=$(G1_PNR)/3_place.def

include tools/grade_1g.mk
