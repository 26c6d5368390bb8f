# Team tools

# Commands and their options
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
SIM_THREADS ?= 4
EQUIV_THREADS ?= 8

PNR_FLAGS ?= -threads $(PNR_THREADS) -no_splash -exit
SIM_FLAGS ?= --threads $(SIM_THREADS) --build-threads 1

# Start the bench's design in two states, all zero, since the simulator's
# four-state start fails the released bench before its reset
SIM_BENCH_FLAGS ?= --two-state=0 --two-state-module ire

# Parameters of the top, such as LANES=4, for synthesis and the reference alike
SYNTH_PARAMETERS ?=

# Layout hook that makes the estimates follow the extraction rules
PNR_ESTIMATE_HOOK ?= tools/hooks/estimates.tcl

export SYNTH PNR SIM EQUIV PNR_FLAGS SIM_FLAGS SIM_BENCH_FLAGS PNR_ESTIMATE_HOOK

# Synthesis, redone only when an input's content changes
SYNTH_DIR := $(BUILD)/synth
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/ire_func.sdc tools/synth.tcl
SYNTH_HASH := $(shell { $(SYNTH) --version; echo $(SYNTH_PARAMETERS); sha256sum $(SYNTH_INPUTS); } | sha256sum | cut -d' ' -f1)

.PHONY: synth equiv FORCE

FORCE:

synth: $(SYNTH_DIR)/ire.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo $(SYNTH_HASH) | cmp -s - $@ || echo $(SYNTH_HASH) > $@

$(SYNTH_DIR)/ire.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: inputs changed, synthesizing"
	@{ TMPDIR=/tmp $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_PARAMETERS) 2>&1; echo $$? > $(SYNTH_DIR)/synth.status; } | tee $(SYNTH_DIR)/synth.log
	@test "$$(cat $(SYNTH_DIR)/synth.status)" = 0
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@touch $@

# Equivalence of a netlist with the RTL, the synthesized one unless named
EQUIV_NETLIST ?= $(SYNTH_DIR)/ire.v
EQUIV_DIR := $(SYNTH_DIR)/equiv

equiv: $(SYNTH_DIR)/ire.v
	bash tools/eqcheck/run.sh $(EQUIV_NETLIST) $(SYNTH_DIR) $(EQUIV_DIR) $(EQUIV_THREADS) $(SYNTH_PARAMETERS)
