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

include tools/grade_1g.mk
