# Lyndon-IRE build

BUILD ?= build
export BUILD

.PHONY: all test bench bench-lanes4 model unit signoff signoff-bench equiv-place early clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/back.mk
include flow/handoff.mk
include signoff/own.mk
include eco/eco.mk
include flow/eco1.mk

# Run the checks that CI runs
test: unit signoff-bench bench-lanes4 check-place equiv-place early check-floorplan
	@echo "test: every check passed"

# Judge the lock, the design description and the testbench
SIGNOFF_BENCH_CHECKS ?= lock,design,bench,mutants
signoff-bench:
	signoff run signoff/ire.toml --only $(SIGNOFF_BENCH_CHECKS) --out $(BUILD)/signoff-bench

# Prove the placed netlist, with its scan chains, equal to the RTL
equiv-place: $(BUILD)/pnr/3_place.v
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/pnr/3_place.v EQUIV_DIR=$(BUILD)/pnr/equiv

# Rebuild to GDS and judge the whole block, then run the project's own checks.
# Every check runs even where an earlier one fails, and the target fails at
# the end if any did.
signoff: final
	@status=0; \
	signoff run signoff/ire.toml || status=1; \
	$(MAKE) own-checks schedule || status=1; \
	python3 scripts/check_floorplan.py --def $(BUILD)/pnr/final.def --settings flow/settings.tcl \
		--chains $(BUILD)/pnr/scan_chains_cts.txt || status=1; \
	exit $$status

# Judge the placed design's constraints and taps before routing
early: $(BUILD)/pnr/3_place.def
	signoff run signoff/ire.toml --early $(BUILD)/pnr/3_place.def

# Run the protocol models (outside CI)
model:
	bash model/murphi/run.sh

# Run the unit tests
unit:
	bash tests/lane/run.sh
	python3 -m pytest -q model

# Run the testbench on the RTL
bench:
	bash tb/run.sh

# Run the testbench on the RTL with four lanes
bench-lanes4:
	LANES=4 bash tb/run.sh

clean:
	rm -rf $(BUILD)/*
