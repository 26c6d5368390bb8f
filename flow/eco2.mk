# Second engineering change, in metal on release 1.3's layout

ECO2_PNR := $(ECO2_DIR)/pnr
ECO2_SETTINGS := flow/settings_1g.tcl
ECO2_CONNECTIONS := flow/eco2_connections.txt

.PHONY: eco2 eco2-layout eco2-synth eco2-plan-timing

# Synthesize the patched RTL against the grade's constraints, which the
# sign-off compares the changed layout with
$(eval $(call eco1_synthesis,$(ECO2_DIR)/synth,$(ECO2_SRC)/rtl,,$(G1_SDC)))
$(ECO2_DIR)/synth/inputs.sha256: | $(ECO2_SRC)/design.json

eco2-synth: $(ECO2_DIR)/synth/ire.v

# Run a step of the change on the layout, keep its log, and drop its
# outputs if it fails
ECO2_ENV = PNR_SETTINGS=$(ECO2_SETTINGS) PNR_DIR=$(ECO2_PNR) ECO2_BASE=$(G1_PNR) \
	ECO2_CONNECTIONS=$(ECO2_CONNECTIONS)

define eco2_run
	@mkdir -p $(ECO2_PNR)/reports
	@echo "pnr: running $(1) for the change"
	@{ $(ECO2_ENV) $(3) /usr/bin/time -f "pnr: $(2) took %e s, peak %M kB" \
		$(PNR) -threads $(BACK_THREADS) -no_splash -exit flow/$(1).tcl 2>&1; \
		echo $$? > $(ECO2_PNR)/$(2).status; } | tee $(ECO2_PNR)/$(2).log
	@if [ "$$(cat $(ECO2_PNR)/$(2).status)" != 0 ]; then rm -f $(4); exit 1; fi
endef

# Join the spares by the plan on release 1.3's routed database
$(ECO2_PNR)/6a_netlist.sha256: $(G1_PNR)/final.sha256 $(G1_PNR)/scan_chains_cts.txt $(ECO2_CONNECTIONS) \
		flow/eco2.tcl flow/common.tcl $(ECO2_SETTINGS) FORCE
	$(pnr_stamp)

$(ECO2_PNR)/6a_netlist.def $(ECO2_PNR)/touched_nets.txt $(ECO2_PNR)/scan_chains_cts.txt &: \
		$(ECO2_PNR)/6a_netlist.sha256 | $(G1_PNR)/final.odb
	$(call eco2_run,eco2,6a_netlist,ECO2_STEP=connect,$(ECO2_PNR)/6a_netlist.def)
	@touch $(ECO2_PNR)/6a_netlist.def $(ECO2_PNR)/touched_nets.txt $(ECO2_PNR)/scan_chains_cts.txt

# Time the change's paths in each mode on the joined netlist, with release
# 1.3's extraction on the nets that it leaves alone, as the plan gives them
$(ECO2_PNR)/plan_%.spef: $(ECO2_PNR)/touched_nets.txt scripts/spef_without.py | $(G1_PNR)/final_%.spef
	python3 scripts/spef_without.py --spef $(G1_PNR)/final_$*.spef --nets $< --output $@

$(ECO2_PNR)/plan_paths_%.txt: $(ECO2_PNR)/plan_ss.spef $(ECO2_PNR)/plan_ff.spef $(ECO2_PNR)/6a_netlist.def
	$(call eco2_run,eco2,plan_paths_$*,ECO2_STEP=paths ECO2_MODE=$* ECO2_LAYOUT=$(ECO2_PNR)/6a_netlist.odb \
		ECO2_SPEF_SS=$(ECO2_PNR)/plan_ss.spef ECO2_SPEF_FF=$(ECO2_PNR)/plan_ff.spef ECO2_PATHS=$@,$@)

eco2-plan-timing: $(ECO2_PNR)/plan_paths_func.txt $(ECO2_PNR)/plan_paths_shift.txt

# Route the touched nets with every other wire held
$(ECO2_PNR)/6b_scratch.sha256: $(ECO2_PNR)/6a_netlist.sha256 FORCE
	$(pnr_stamp)

$(ECO2_PNR)/6b_scratch.def: $(ECO2_PNR)/6b_scratch.sha256 | $(ECO2_PNR)/6a_netlist.def
	$(call eco2_run,eco2,6b_scratch,ECO2_STEP=route,$@)
	@touch $@

# Put the new wiring of the touched nets into the joined layout
$(ECO2_PNR)/6c_routed.sha256: $(ECO2_PNR)/6b_scratch.sha256 scripts/def_splice.py FORCE
	$(pnr_stamp)

$(ECO2_PNR)/6c_routed.def: $(ECO2_PNR)/6c_routed.sha256 | $(ECO2_PNR)/6b_scratch.def
	python3 scripts/def_splice.py --into $(ECO2_PNR)/6a_netlist.def --from $(ECO2_PNR)/6b_scratch.def \
		--nets $(ECO2_PNR)/touched_nets.txt --output $@

# Time the spliced layout and keep it as the change's database
$(ECO2_PNR)/6_eco.sha256: $(ECO2_PNR)/6c_routed.sha256 FORCE
	$(pnr_stamp)

$(ECO2_PNR)/6_eco.odb: $(ECO2_PNR)/6_eco.sha256 | $(ECO2_PNR)/6c_routed.def
	$(call eco2_run,eco2,6_eco,ECO2_STEP=check,$@)
	@touch $@

# Time the change's paths in each mode on the routed layout's extraction,
# each with the release's hold margin of 10 ps at FF
$(ECO2_PNR)/paths_%.txt: $(ECO2_PNR)/6_eco.sha256 | $(ECO2_PNR)/6_eco.odb
	$(call eco2_run,eco2,paths_$*,ECO2_STEP=paths ECO2_MODE=$* ECO2_LAYOUT=$(ECO2_PNR)/6_eco.odb \
		ECO2_HOLD_MARGIN=10 ECO2_PATHS=$@,$@)

# Views of the changed layout, written by the release's own stages
ECO2_VIEWS = $(addprefix $(ECO2_PNR)/,final.odb final.def final.v ire.lef final_lefs.txt final_cells.txt)

$(ECO2_PNR)/final.sha256: $(ECO2_PNR)/6_eco.sha256 flow/finish.tcl FORCE
	$(pnr_stamp)

$(ECO2_VIEWS) &: $(ECO2_PNR)/final.sha256 | $(ECO2_PNR)/6_eco.odb
	$(call eco2_run,finish,final,,$(ECO2_PNR)/final.odb)
	@touch $(ECO2_VIEWS)

$(ECO2_PNR)/final_%.spef: $(ECO2_PNR)/final.sha256 | $(ECO2_PNR)/final.odb
	$(call eco2_run,finish,extract_$*,PNR_CORNER=$*,$@)
	@touch $@

$(ECO2_PNR)/ire_func_model.sdc: $(G1_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO2_PNR)/ire_shift_model.sdc: constraints/ire_shift.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO2_PNR)/model_func_%.sha256: $(ECO2_PNR)/final.sha256 $(ECO2_PNR)/ire_func_model.sdc FORCE
	$(pnr_stamp)

$(ECO2_PNR)/model_shift_%.sha256: $(ECO2_PNR)/final.sha256 $(ECO2_PNR)/ire_shift_model.sdc FORCE
	$(pnr_stamp)

.PRECIOUS: $(ECO2_PNR)/model_func_%.sha256 $(ECO2_PNR)/model_shift_%.sha256

$(ECO2_PNR)/ire_func_%.lib: $(ECO2_PNR)/model_func_%.sha256 $(ECO2_PNR)/final_%.spef | $(ECO2_PNR)/final.odb
	$(call eco2_run,finish,model_func_$*,PNR_CORNER=$* PNR_MODE=func PNR_MODEL_SDC=$(ECO2_PNR)/ire_func_model.sdc,$@)
	@touch $@

$(ECO2_PNR)/ire_shift_%.lib: $(ECO2_PNR)/model_shift_%.sha256 $(ECO2_PNR)/final_%.spef | $(ECO2_PNR)/final.odb
	$(call eco2_run,finish,model_shift_$*,PNR_CORNER=$* PNR_MODE=shift PNR_MODEL_SDC=$(ECO2_PNR)/ire_shift_model.sdc,$@)
	@touch $@

$(ECO2_PNR)/gds.sha256: $(ECO2_PNR)/final.sha256 scripts/stream_gds.py FORCE
	$(pnr_stamp)

$(ECO2_PNR)/final.gds: $(ECO2_PNR)/gds.sha256 | $(ECO2_VIEWS)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO2_PNR)/final.def --tech $(BACK_LYT) \
		--lefs $(ECO2_PNR)/final_lefs.txt --cells $(ECO2_PNR)/final_cells.txt \
		--allow-empty 'fake.*' --top ire -o $@ 2>&1 | tee $(ECO2_PNR)/gds.log
	@test -s $@

eco2-layout: eco2-synth $(ECO2_PNR)/paths_func.txt $(ECO2_PNR)/paths_shift.txt $(ECO2_PNR)/final.gds $(addprefix $(ECO2_PNR)/,final_ss.spef final_ff.spef \
	ire_func_ss.lib ire_func_ff.lib ire_shift_ss.lib ire_shift_ff.lib)

# Release 1.3's layout first, whose stages the grade's own make call runs
eco2: g1-final
	$(MAKE) eco2-layout

# Run the project's own checks on the changed layout, as on the grade
.PHONY: eco2-checks eco2-schedule eco2-bench eco2-check-spares eco2-masks

eco2-checks: eco2-schedule eco2-bench eco2-equiv eco2-check-spares eco2-masks eco2-stage-checks
	$(MAKE) check-clock-slew CLOCK_SLEW_DIR=$(ECO2_PNR) CLOCK_SLEW_PARASITICS=$(BUILD)/signoff/ire_1g_eco2/parasitics
	$(MAKE) own-checks OWN_BUILD=$(ECO2_DIR) OWN_NETLIST=$(ECO2_PNR)/final.v \
		OWN_CHAINS=$(ECO2_PNR)/scan_chains_cts.txt
	python3 scripts/check_floorplan.py --def $(ECO2_PNR)/final.def --settings flow/settings.tcl \
		--chains $(ECO2_PNR)/scan_chains_cts.txt

# The stage's own verdicts on bad inputs: the joined layout, whose touched
# nets have no wires, and the change's paths against a hold margin of 20 ps
.PHONY: eco2-stage-checks
eco2-stage-checks: $(ECO2_PNR)/6_eco.odb
	@mkdir -p $(ECO2_PNR)/unrouted
	@cp $(ECO2_PNR)/touched_nets.txt $(ECO2_PNR)/unrouted/
	@echo "eco2: checking the joined layout without the new wiring, which must fail"
	@if $(ECO2_ENV) PNR_DIR=$(ECO2_PNR)/unrouted ECO2_STEP=check ECO2_ROUTED=$(ECO2_PNR)/6a_netlist.def \
		$(PNR) -threads $(BACK_THREADS) -no_splash -exit flow/eco2.tcl > $(ECO2_PNR)/unrouted/check.log 2>&1; then \
		echo "eco2: the joined layout passed"; exit 1; fi
	@grep -m 1 'eco2: FAIL' $(ECO2_PNR)/unrouted/check.log
	@echo "eco2: checking the change's paths against a hold margin of 20 ps, which must fail"
	@if $(ECO2_ENV) ECO2_STEP=paths ECO2_MODE=func ECO2_LAYOUT=$(ECO2_PNR)/6_eco.odb ECO2_HOLD_MARGIN=20 \
		ECO2_PATHS=$(ECO2_PNR)/unrouted/paths_margin.txt \
		$(PNR) -threads $(BACK_THREADS) -no_splash -exit flow/eco2.tcl > $(ECO2_PNR)/unrouted/margin.log 2>&1; then \
		echo "eco2: the margin of 20 ps passed"; exit 1; fi
	@grep -m 1 'eco2: FAIL' $(ECO2_PNR)/unrouted/margin.log
	@echo "eco2: both bad inputs failed as they must"

# Skew schedule of the changed layout at both corners, each macro held to
# the plan
eco2-schedule: $(ECO2_PNR)/6_eco.odb
	@for corner in ss ff; do \
		PNR_SETTINGS=$(ECO2_SETTINGS) PNR_DIR=$(ECO2_PNR) SCHEDULE_DB=$< SCHEDULE_CORNER=$$corner \
			$(PNR) -threads $(BACK_THREADS) -no_splash -exit flow/skew_schedule.tcl \
			> $(ECO2_PNR)/schedule_$$corner.log 2>&1; \
		status=$$?; grep 'schedule:' $(ECO2_PNR)/schedule_$$corner.log; \
		[ $$status = 0 ] || exit 1; \
	done

# Run the patched testbench on the patched RTL with clk_core at the
# grade's period, every run of the design description
eco2-bench: eco2-sources scripts/bench_runs.py
	@runs=$$(python3 scripts/bench_runs.py $(ECO2_SRC)/design.json --period-ns $(G1_BENCH_PERIOD)) && \
	BUILD=$(abspath $(ECO2_DIR)) bash $(ECO2_SRC)/tb/run.sh $$runs

# Hold the used spares to the change's connections and the free ones to
# their ties and to release 1.3's places, then an edited copy on which
# every verdict must fail: the grade's edits, a planned pin taken off its
# net and a used spare moved
ECO2_CHECK_SPARES = $(G1_CHECK_SPARES) --connections $(ECO2_CONNECTIONS) --start $(G1_PNR)/final.def
ECO2_SPARES_EDIT = $(G1_SPARES_EDIT); s/ \( spare_registers_2_14 A1 \)//; \
	s/^(\s*- spare_crossing_0_10 \S+ \+ FIXED \( )(\d+)/$${1}.($$2 + 216)/e
ECO2_SPARES_VERDICTS = $(G1_SPARES_VERDICTS),used as planned,places

eco2-check-spares: $(ECO2_PNR)/final.def scripts/check_spares.py
	$(ECO2_CHECK_SPARES) --def $(ECO2_PNR)/final.def --table $(ECO2_PNR)/spare_cells.txt
	@echo "check-spares: checking an edited copy of the change, on which every verdict must fail"
	@perl -pe '$(ECO2_SPARES_EDIT)' $(ECO2_PNR)/final.def > $(ECO2_PNR)/spares_bad.def
	@if $(ECO2_CHECK_SPARES) --def $(ECO2_PNR)/spares_bad.def > $(ECO2_PNR)/spares_bad.log 2>&1; then \
		echo "check-spares: the edited copy passed"; exit 1; fi
	@verdicts="$(ECO2_SPARES_VERDICTS)"; IFS=,; for verdict in $$verdicts; do \
		grep "check_spares: FAIL $$verdict:" $(ECO2_PNR)/spares_bad.log || \
			{ echo "check-spares: no failure of $$verdict, see $(ECO2_PNR)/spares_bad.log"; exit 1; }; \
	done
	@echo "check-spares: the edited copy failed on every verdict as it must"

# Compare the changed GDS with release 1.3's layer by layer: only the
# planned masks may differ, and each of them must. Then the same with M4
# left out of the plan, which must fail.
comma := ,
ECO2_MASKS := M1,V1,M2,V2,M3,V3,M4
ECO2_MASK_DIFF = $(PYTHON_EXE) scripts/mask_diff.py --before $(G1_PNR)/final.gds --after $(ECO2_PNR)/final.gds \
	--tech $(BACK_LYT) --top ire

eco2-masks: $(ECO2_PNR)/final.gds scripts/mask_diff.py
	$(ECO2_MASK_DIFF) --expect $(ECO2_MASKS) --output $(ECO2_PNR)/masks.txt
	@echo "mask_diff: checking against a plan without M4, which must fail"
	@if $(ECO2_MASK_DIFF) --expect $(subst $(comma)M4,,$(ECO2_MASKS)) > $(ECO2_PNR)/masks_without_m4.log 2>&1; then \
		echo "mask_diff: the plan without M4 passed"; exit 1; fi
	@grep 'mask_diff: FAIL' $(ECO2_PNR)/masks_without_m4.log
	@echo "mask_diff: the plan without M4 failed as it must"
include tools/eco2.mk

# Draw the change's region of the routed layout, the used spares in red and
# the touched nets' wires in green, for the documents
.PHONY: eco2-picture
eco2-picture: scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --cells $(ECO2_CONNECTIONS) --nets $(ECO2_PNR)/touched_nets.txt \
		--def $(ECO2_PNR)/final.def --lefs $(ECO2_PNR)/final_lefs.txt --width 800 \
		--window 118,82,166,112 -o doc/layout_eco2.png
