# Lyndon-IRE build

BUILD ?= build
export BUILD

.PHONY: all test bench bench-lanes4 model unit signoff bench-checks equiv-place early clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/back.mk
include flow/handoff.mk
include signoff/own.mk
include eco/eco.mk
include eco/eco2.mk
include eco/lp.mk
include eco/lp_proof.mk
include eco/lanes4.mk
include eco/order.mk
include flow/eco1.mk
include flow/grade_1g.mk
include flow/eco2.mk
include flow/lp.mk
include flow/lanes4.mk
include flow/order.mk
include flow/clock_slew.mk
include flow/pictures.mk
include flow/gds_compare.mk

# Run the checks that CI runs
test: unit bench-checks bench-lanes4 order-check-place order-early order-check-floorplan order-equiv-place \
		order-1g-early order-1g-gate-rule order-1g-check-spares-place \
		order-l4-early order-l4-check-floorplan order-l4-equiv-place gds-compare-cases
	@echo "test: every check passed"

include flow/bench_checks.mk

# Prove the placed netlist, with its scan chains, equal to the RTL
equiv-place: $(BUILD)/pnr/3_place.v
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/pnr/3_place.v EQUIV_DIR=$(BUILD)/pnr/equiv

# Build releases 1.7, 1.8 and 1.9 to GDS, and the placed layouts of
# releases 1.0, 1.5 and 1.6 that their frozen chip views start from, then
# judge each new release by the whole sign-off and its own checks. A
# release's sign-off starts once its layout is built, and at most two run
# at once, since each can take 20 GB. Only one make runs at a time: each
# make that reaches the patched sources rewrites their shared stamps, and
# two at once break each other. Every check runs even where an earlier one
# fails, and the target fails at the end if any did.
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_CONFIGS := ire_order ire_1g_order ire_lanes4_order
SIGNOFF_MAKE = $(MAKE) -j1

signoff:
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	judge() { echo "signoff: running signoff/$$1.toml into $(SIGNOFF_LOGS)/$$1.log"; \
		signoff run signoff/$$1.toml > $(SIGNOFF_LOGS)/$$1.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$1.status; }; \
	$(SIGNOFF_MAKE) place lp-place lanes4-place order-final || exit 1; \
	judge ire_order & first=$$!; \
	$(SIGNOFF_MAKE) order-1g-final || { wait; exit 1; }; \
	judge ire_1g_order & second=$$!; \
	$(SIGNOFF_MAKE) order-l4-final || { wait; exit 1; }; \
	wait $$first; \
	judge ire_lanes4_order & third=$$!; \
	$(SIGNOFF_MAKE) -k order-checks || status=1; \
	wait $$second; \
	$(SIGNOFF_MAKE) -k order-1g-checks || status=1; \
	wait $$third; \
	$(SIGNOFF_MAKE) -k order-l4-checks || status=1; \
	for name in $(SIGNOFF_CONFIGS); do \
		cat $(SIGNOFF_LOGS)/$$name.log; \
		[ "$$(cat $(SIGNOFF_LOGS)/$$name.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# Run the project's own checks on the layout of the first engineering change
ECO_PNR_DIR = $(ECO_DIR)/pnr

.PHONY: eco1-checks eco1-schedule eco1-bench

eco1-checks: eco1-schedule eco1-check eco1-equiv
	$(MAKE) own-checks OWN_BUILD=$(ECO_DIR) OWN_NETLIST=$(ECO_PNR_DIR)/final.v \
		OWN_CHAINS=$(ECO_PNR_DIR)/scan_chains_cts.txt
	python3 scripts/check_floorplan.py --def $(ECO_PNR_DIR)/final.def --settings flow/settings.tcl \
		--chains $(ECO_PNR_DIR)/scan_chains_cts.txt

# Run the project's own checks on the layout of the 1 GHz grade. Its
# floorplan settings are those of flow/settings.tcl, which the grade's
# settings read.
.PHONY: g1-checks g1-schedule

g1-checks: g1-schedule g1-bench g1-equiv g1-check-spares
	$(MAKE) check-clock-slew CLOCK_SLEW_PARASITICS=$(BUILD)/signoff/ire_1g/parasitics
	$(MAKE) own-checks OWN_BUILD=$(G1_DIR) OWN_NETLIST=$(G1_PNR)/final.v \
		OWN_CHAINS=$(G1_PNR)/scan_chains_cts.txt
	python3 scripts/check_floorplan.py --def $(G1_PNR)/final.def --settings flow/settings.tcl \
		--chains $(G1_PNR)/scan_chains_cts.txt

# Skew schedule of the grade at both corners, each macro held to the plan,
# then on its placed layout, which has no tree and must fail
g1-schedule: g1-final
	$(call check_schedule,$(G1_PNR),flow/settings_1g.tcl,the grade's placed layout)

# Skew schedule of the changed layout at both corners
eco1-schedule: $(ECO_PNR_DIR)/6_eco.odb
	@for corner in ss ff; do \
		PNR_SETTINGS=$(PNR_SETTINGS) PNR_DIR=$(ECO_PNR_DIR) SCHEDULE_DB=$< SCHEDULE_CORNER=$$corner \
			$(PNR) -threads $(BACK_THREADS) -no_splash -exit flow/skew_schedule.tcl \
			> $(ECO_PNR_DIR)/schedule_$$corner.log 2>&1; \
		status=$$?; grep 'schedule:' $(ECO_PNR_DIR)/schedule_$$corner.log; \
		[ $$status = 0 ] || exit 1; \
	done

# Draw the changed layout with the added cells in red, for the documents
.PHONY: eco1-picture
eco1-picture: $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --before $(PNR_DIR)/final.def --def $(ECO_PNR_DIR)/final.def \
		--lefs $(ECO_PNR_DIR)/final_lefs.txt --width 800 -o doc/layout_eco1.png

# Draw the grade's routed layout with its spare cells in red
.PHONY: g1-spares-picture
g1-spares-picture: scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --prefix spare_ --def $(G1_PNR)/final.def \
		--lefs $(G1_PNR)/final_lefs.txt --width 800 -o doc/layout_spares.png

# Hand off releases 1.7, 1.8 and 1.9. Releases 1.0 to 1.6 keep their own
# targets, and release 1.2 is built from its own commit.
.PHONY: handoff-1.0 handoff-1.1 handoff-1.3 handoff-1.4 handoff-1.5 handoff-1.6 handoff-1.7 handoff-1.8 handoff-1.9

ifeq ($(HANDOFF_LAYOUT),)
handoff: handoff-1.7 handoff-1.8 handoff-1.9
endif

handoff-1.0: final
	$(MAKE) handoff-views

handoff-1.1: eco1
	$(MAKE) handoff HANDOFF_LAYOUT=eco1

handoff-1.3: g1-final
	$(MAKE) handoff HANDOFF_LAYOUT=g1 HANDOFF_RELEASE=1.3

handoff-1.4: eco2
	$(MAKE) handoff HANDOFF_LAYOUT=eco2 HANDOFF_RELEASE=1.4

handoff-1.5: lp-final
	$(MAKE) handoff HANDOFF_LAYOUT=lp HANDOFF_RELEASE=1.5

handoff-1.6: lanes4-final
	$(MAKE) handoff HANDOFF_LAYOUT=lanes4 HANDOFF_RELEASE=1.6

handoff-1.7: order-final
	$(MAKE) handoff HANDOFF_LAYOUT=order HANDOFF_RELEASE=1.7

# Release 1.8 takes release 1.5's settings, constraints and spare table
handoff-1.8: order-1g-final
	$(MAKE) handoff HANDOFF_LAYOUT=order_1g HANDOFF_RELEASE=1.8 HANDOFF_SETTINGS=$(LP_SETTINGS) \
		HANDOFF_SDC_func=$(LP_SDC) HANDOFF_SPARES=spare_cells.txt

handoff-1.9: order-l4-final
	$(MAKE) handoff HANDOFF_LAYOUT=order_l4 HANDOFF_RELEASE=1.9 HANDOFF_SETTINGS=$(L4_SETTINGS)

# Run the patched testbench on the patched RTL
eco1-bench: eco-sources
	BUILD=$(abspath $(ECO_DIR)) bash $(ECO_SRC)/tb/run.sh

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
