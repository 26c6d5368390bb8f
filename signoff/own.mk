# Own sign-off checks

BUILD ?= build
export BUILD
ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

# Work under OWN_BUILD, which a layout other than the release's names
OWN_BUILD ?= $(BUILD)
OWN_DIR := $(OWN_BUILD)/own
# Take the routed netlist once it exists, fixed for the whole run, with the
# chain order of the clock-tree stage, and otherwise the placed ones
ifndef OWN_NETLIST
ifneq ($(wildcard $(BUILD)/pnr/final.v),)
OWN_NETLIST := $(BUILD)/pnr/final.v
OWN_CHAINS ?= $(BUILD)/pnr/scan_chains_cts.txt
else
OWN_NETLIST := $(BUILD)/pnr/3_place.v
endif
endif
OWN_CHAINS ?= $(BUILD)/pnr/scan_chains.txt
OWN_SLVT_LIMIT ?= 32

.PHONY: own-checks own-slvt own-scan own-xcheck

own-checks: own-slvt own-scan own-xcheck
	@echo "own-checks: every check passed on $(OWN_NETLIST)"

# SLVT share, then the same netlist against a limit of 1%, which must fail
own-slvt: $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)
	python3 scripts/check_slvt.py $(OWN_NETLIST) --limit $(OWN_SLVT_LIMIT)
	@echo "own-slvt: checking against a limit of 1%, which must fail"
	@if python3 scripts/check_slvt.py $(OWN_NETLIST) --limit 1 > $(OWN_DIR)/slvt_limit1.log 2>&1; then \
		echo "own-slvt: the limit of 1% passed"; exit 1; fi
	@grep 'FAIL SLVT share' $(OWN_DIR)/slvt_limit1.log || { echo "own-slvt: no verdict, see $(OWN_DIR)/slvt_limit1.log"; exit 1; }
	@echo "own-slvt: the limit of 1% failed as it must"

# Shift through every chain, then through a copy with two links swapped,
# which must fail
own-scan: $(OWN_NETLIST) $(OWN_CHAINS)
	@mkdir -p $(OWN_DIR)
	BUILD=$(OWN_BUILD) bash scripts/scan_shift.sh $(OWN_NETLIST) $(OWN_CHAINS)
	@echo "own-scan: checking a copy with two chain links swapped, which must fail"
	@if BUILD=$(OWN_BUILD) bash scripts/scan_shift.sh --swap $(OWN_NETLIST) $(OWN_CHAINS) > $(OWN_DIR)/scan_swapped.log 2>&1; then \
		echo "own-scan: the swapped copy passed"; exit 1; fi
	@grep -m 1 'swapped the scan inputs' $(OWN_DIR)/scan_swapped.log
	@grep 'scan: chain .* FAIL' $(OWN_DIR)/scan_swapped.log || { echo "own-scan: no verdict, see $(OWN_DIR)/scan_swapped.log"; exit 1; }
	@echo "own-scan: the swapped copy failed as it must"

# Outputs known after reset from X, then a run that leaves hresetn high,
# which must fail
own-xcheck: $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)
	BUILD=$(OWN_BUILD) bash scripts/xcheck.sh $(OWN_NETLIST)
	@echo "own-xcheck: checking a run without hresetn, which must fail"
	@if BUILD=$(OWN_BUILD) bash scripts/xcheck.sh --skip-reset hresetn $(OWN_NETLIST) > $(OWN_DIR)/xcheck_without_hresetn.log 2>&1; then \
		echo "own-xcheck: the run without hresetn passed"; exit 1; fi
	@grep 'xcheck: .* FAIL' $(OWN_DIR)/xcheck_without_hresetn.log || \
		{ echo "own-xcheck: no verdict, see $(OWN_DIR)/xcheck_without_hresetn.log"; exit 1; }
	@echo "own-xcheck: the run without hresetn failed as it must"
