# Layout stages

PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/ire.v
PNR_SETTINGS := flow/settings.tcl
PNR_SDC ?= constraints/ire_func.sdc
PNR_SCHEDULE ?= flow/skew_schedule.txt
# Files that a grade's settings read besides their own
PNR_SETTINGS_BASE ?=
PNR_ENV = PNR_SETTINGS=$(PNR_SETTINGS) PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST)

.PHONY: floorplan pdn place picture check-floorplan FORCE

FORCE:

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
picture: $(PNR_DIR)/place.png

# Write a stage's stamp, the hash of its inputs' content, only when it
# changes. The next stage hashes this stamp in turn, so that a change
# anywhere upstream redoes every stage below it and nothing else.
define pnr_stamp
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(filter-out FORCE,$^); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage script, keep its log, and drop its outputs if it fails
define pnr_run
	@echo "pnr: running $(1)"
	@{ $(PNR_ENV) /usr/bin/time -f "pnr: $(1) took %e s, peak %M kB" $(PNR) $(PNR_FLAGS) flow/$(1).tcl 2>&1; \
		echo $$? > $(PNR_DIR)/$(2).status; } | tee $(PNR_DIR)/$(2).log
	@if [ "$$(cat $(PNR_DIR)/$(2).status)" != 0 ]; then rm -f $(PNR_DIR)/$(2).odb $(PNR_DIR)/$(2).def; exit 1; fi
	@touch $(PNR_DIR)/$(2).odb $(PNR_DIR)/$(2).def
endef

$(PNR_DIR)/1_floorplan.sha256: $(PNR_NETLIST) flow/floorplan.tcl $(PNR_SETTINGS) $(PNR_SETTINGS_BASE) FORCE
	$(pnr_stamp)

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/1_floorplan.sha256
	$(call pnr_run,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.sha256: $(PNR_DIR)/1_floorplan.sha256 flow/pdn.tcl $(PNR_SETTINGS) $(PNR_SETTINGS_BASE) FORCE
	$(pnr_stamp)

$(PNR_DIR)/2_pdn.odb $(PNR_DIR)/2_pdn.def &: $(PNR_DIR)/2_pdn.sha256 | $(PNR_DIR)/1_floorplan.odb
	$(call pnr_run,pdn,2_pdn)

$(PNR_DIR)/3_place.sha256: $(PNR_DIR)/2_pdn.sha256 flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/common.tcl \
		$(PNR_SETTINGS) $(PNR_SETTINGS_BASE) $(PNR_SDC) FORCE
	$(pnr_stamp)

$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def $(PNR_DIR)/scan_chains.txt &: \
		$(PNR_DIR)/3_place.sha256 | $(PNR_DIR)/2_pdn.odb
	$(call pnr_run,place,3_place)

# Draw the placed layout. The picture comes from OpenROAD itself, which reads
# the DEF, since the router's database is not readable by it.
PNR_PICTURE_WIDTH ?= 1600

$(PNR_DIR)/place.png: $(PNR_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_SETTINGS=$(PNR_SETTINGS) PNR_PICTURE_DEF=$< PNR_PICTURE=$@ \
		PNR_PICTURE_WIDTH=$(PNR_PICTURE_WIDTH) openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

# Hold the placed layout to the floorplan and scan plan, then show that the
# check fails on a copy with one accumulator macro turned the wrong way
check-floorplan: $(PNR_DIR)/3_place.def $(PNR_DIR)/scan_chains.txt
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --settings $(PNR_SETTINGS) \
		--chains $(PNR_DIR)/scan_chains.txt
	@echo "check-floorplan: checking a copy with one macro flipped, which must fail"
	@sed '0,/u_accum[^ ]* fakeregfile_128x64 .* FN + HALO/s/ FN + HALO/ N + HALO/' $< > $(PNR_DIR)/flipped.def
	@if python3 scripts/check_floorplan.py --def $(PNR_DIR)/flipped.def --settings $(PNR_SETTINGS) \
		--chains $(PNR_DIR)/scan_chains.txt > $(PNR_DIR)/flipped.log 2>&1; then \
		echo "check-floorplan: the flipped copy passed"; exit 1; fi
	@grep -m 3 FAIL $(PNR_DIR)/flipped.log
	@echo "check-floorplan: the flipped copy failed as it must"

# Hold the placed design to its constraints, macros and supplies, and write
# the placed netlist for the equivalence proof
.PHONY: check-place
check-place: $(PNR_DIR)/3_place.v

$(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb flow/check_place.tcl
	@echo "pnr: running check_place"
	@$(PNR_ENV) $(PNR) $(PNR_FLAGS) flow/check_place.tcl > $(PNR_DIR)/check_place.log 2>&1 || \
		{ grep 'check_place:' $(PNR_DIR)/check_place.log; rm -f $@; exit 1; }
	@grep 'check_place:' $(PNR_DIR)/check_place.log

# Time the legs of the accumulate loop and of the slot read-modify-write
.PHONY: report-loops
report-loops: $(PNR_DIR)/3_place.odb
	@$(PNR_ENV) $(PNR) $(PNR_FLAGS) flow/report_loops.tcl > $(PNR_DIR)/report_loops.log 2>&1 || \
		{ tail -20 $(PNR_DIR)/report_loops.log; exit 1; }
	@cat $(PNR_DIR)/reports/loops.rpt
