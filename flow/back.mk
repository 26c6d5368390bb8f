# Layout stages after placement

PNR_DIR ?= $(BUILD)/pnr
PNR_SETTINGS ?= flow/settings.tcl
PYTHON_EXE ?= python3

# Four threads, fixed, so that a run repeats
BACK_THREADS := 4
BACK_ENV = PNR_SETTINGS=$(PNR_SETTINGS) PNR_DIR=$(PNR_DIR)
BACK_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: cts route eco final schedule layout-picture

cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/6_eco.odb
final: $(PNR_DIR)/final.gds $(addprefix $(PNR_DIR)/,final_ss.spef final_ff.spef \
	ire_func_ss.lib ire_func_ff.lib ire_shift_ss.lib ire_shift_ff.lib)

# Run a stage script with its environment, keep its log, and drop the
# stage's database if it fails
define back_run
	@echo "pnr: running $(1)"
	@{ $(BACK_ENV) $(3) /usr/bin/time -f "pnr: $(1) took %e s, peak %M kB" \
		$(PNR) -threads $(BACK_THREADS) -no_splash -exit flow/$(1).tcl 2>&1; \
		echo $$? > $(PNR_DIR)/$(2).status; } | tee $(PNR_DIR)/$(2).log
	@if [ "$$(cat $(PNR_DIR)/$(2).status)" != 0 ]; then rm -f $(PNR_DIR)/$(2).odb; exit 1; fi
endef

# Clock trees. Each stamp comes from pnr_stamp of the placement stages and
# holds the hash of its inputs' content, so that a stage is redone only when
# that changes.
$(PNR_DIR)/4_cts.sha256: $(PNR_DIR)/3_place.sha256 flow/cts.tcl flow/scan_order.tcl flow/skew_schedule.tcl \
		$(PNR_SCHEDULE) $(PNR_SETTINGS) $(PNR_SETTINGS_BASE) $(PNR_ESTIMATE_HOOK) $(PNR_SDC) FORCE
	$(pnr_stamp)

$(PNR_DIR)/4_cts.odb $(PNR_DIR)/scan_chains_cts.txt &: $(PNR_DIR)/4_cts.sha256 | $(PNR_DIR)/3_place.odb
	$(call back_run,cts,4_cts)
	@touch $(PNR_DIR)/4_cts.odb $(PNR_DIR)/scan_chains_cts.txt

# Routing
$(PNR_DIR)/5_route.sha256: $(PNR_DIR)/4_cts.sha256 flow/route.tcl FORCE
	$(pnr_stamp)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.sha256 | $(PNR_DIR)/4_cts.odb
	$(call back_run,route,5_route)
	@touch $@

# Routed repair
$(PNR_DIR)/6_eco.sha256: $(PNR_DIR)/5_route.sha256 flow/eco.tcl flow/common.tcl FORCE
	$(pnr_stamp)

$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/6_eco.sha256 | $(PNR_DIR)/5_route.odb
	$(call back_run,eco,6_eco)
	@touch $@

# Database, DEF, netlist and abstract
FINAL_VIEWS = $(addprefix $(PNR_DIR)/,final.odb final.def final.v ire.lef final_lefs.txt final_cells.txt)

$(PNR_DIR)/final.sha256: $(PNR_DIR)/6_eco.sha256 flow/finish.tcl FORCE
	$(pnr_stamp)

$(FINAL_VIEWS) &: $(PNR_DIR)/final.sha256 | $(PNR_DIR)/6_eco.odb
	$(call back_run,finish,final)
	@touch $(FINAL_VIEWS)

# Parasitics, one session a corner
$(PNR_DIR)/final_%.spef: $(PNR_DIR)/final.sha256 | $(PNR_DIR)/final.odb
	$(call back_run,finish,extract_$*,PNR_CORNER=$*)
	@touch $@

# Timing views, one session a mode and corner, from the constraints without
# their driving cells, which would count into every arc
$(PNR_DIR)/ire_func_model.sdc: $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PNR_DIR)/ire_shift_model.sdc: constraints/ire_shift.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PNR_DIR)/model_func_%.sha256: $(PNR_DIR)/final.sha256 $(PNR_DIR)/ire_func_model.sdc FORCE
	$(pnr_stamp)

$(PNR_DIR)/model_shift_%.sha256: $(PNR_DIR)/final.sha256 $(PNR_DIR)/ire_shift_model.sdc FORCE
	$(pnr_stamp)

.PRECIOUS: $(PNR_DIR)/model_func_%.sha256 $(PNR_DIR)/model_shift_%.sha256

$(PNR_DIR)/ire_func_%.lib: $(PNR_DIR)/model_func_%.sha256 $(PNR_DIR)/final_%.spef | $(PNR_DIR)/final.odb
	$(call back_run,finish,model_func_$*,PNR_CORNER=$* PNR_MODE=func PNR_MODEL_SDC=$(PNR_DIR)/ire_func_model.sdc)
	@touch $@

$(PNR_DIR)/ire_shift_%.lib: $(PNR_DIR)/model_shift_%.sha256 $(PNR_DIR)/final_%.spef | $(PNR_DIR)/final.odb
	$(call back_run,finish,model_shift_$*,PNR_CORNER=$* PNR_MODE=shift PNR_MODEL_SDC=$(PNR_DIR)/ire_shift_model.sdc)
	@touch $@

# GDS, with the kit's cell layouts merged in. The fake macros have no layout
# in the kit and stay empty.
$(PNR_DIR)/gds.sha256: $(PNR_DIR)/final.sha256 scripts/stream_gds.py FORCE
	$(pnr_stamp)

$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.sha256 | $(FINAL_VIEWS)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(PNR_DIR)/final.def --tech $(BACK_LYT) \
		--lefs $(PNR_DIR)/final_lefs.txt --cells $(PNR_DIR)/final_cells.txt \
		--allow-empty 'fake.*' --top ire -o $@ 2>&1 | tee $(PNR_DIR)/gds.log
	@test -s $@

# Skew schedule at both corners on a routed layout ($(1), with settings
# $(2)), then on its placed layout ($(3) in the messages), which has no tree
# and must fail
define check_schedule
	@for corner in ss ff; do \
		PNR_SETTINGS=$(2) PNR_DIR=$(1) SCHEDULE_DB=$(1)/6_eco.odb SCHEDULE_CORNER=$$corner \
			$(PNR) -threads $(BACK_THREADS) -no_splash -exit flow/skew_schedule.tcl \
			> $(1)/schedule_$$corner.log 2>&1; \
		status=$$?; grep 'schedule:' $(1)/schedule_$$corner.log; \
		[ $$status = 0 ] || exit 1; \
	done
	@echo "schedule: checking $(3), which must fail"
	@if PNR_SETTINGS=$(2) PNR_DIR=$(1) SCHEDULE_DB=$(1)/3_place.odb SCHEDULE_CORNER=ss \
		$(PNR) -threads $(BACK_THREADS) -no_splash -exit flow/skew_schedule.tcl > $(1)/schedule_placed.log 2>&1; then \
		echo "schedule: $(3) passed"; exit 1; fi
	@grep -m 3 FAIL $(1)/schedule_placed.log
	@echo "schedule: $(3) failed as it must"
endef

schedule: $(PNR_DIR)/6_eco.odb
	$(call check_schedule,$(PNR_DIR),$(PNR_SETTINGS),the placed layout)

# Picture of the routed block for the documents. OpenROAD itself draws it
# from the DEF, since it can't read the router's database.
layout-picture: $(PNR_DIR)/final.def flow/finish.tcl
	QT_QPA_PLATFORM=offscreen $(BACK_ENV) PNR_PICTURE=doc/layout.png \
		openroad -no_splash -exit flow/finish.tcl > $(PNR_DIR)/layout_picture.log 2>&1
	@test -s doc/layout.png
