# First engineering change

ECO1_DIR := $(BUILD)/eco1
ECO1_RTL := $(ECO_SRC)/rtl

include tools/eco1.mk

.PHONY: eco1 eco1-synth

# Synthesize the patched RTL as a whole, which sign-off compares the layout
# with, and both RTLs with the engine registers kept as a module
$(eval $(call eco1_synthesis,$(ECO1_DIR)/synth,$(ECO1_RTL),))
$(eval $(call eco1_synthesis,$(ECO1_DIR)/regs_patched,$(ECO1_RTL),-keep ire_regs))
$(eval $(call eco1_synthesis,$(ECO1_DIR)/regs_released,rtl,-keep ire_regs))

eco1-synth: $(addsuffix /ire.v,$(addprefix $(ECO1_DIR)/,synth regs_patched regs_released))

# Netlist difference of the engine registers against the routed layout
ECO1_PNR := $(ECO1_DIR)/pnr
ECO1_KIT := $(FLOW_HOME)/platforms/asap7
ECO1_LEFS := $(addprefix $(ECO1_KIT)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef fakeram7_64x28.lef)
ECO1_LIBERTY := $(foreach vt,LVT SLVT,$(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(ECO1_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
ECO1_SCAN_SWAP = $(shell sed -n 's/^set scan_swap {\(.*\)}/\1/p' $(PNR_SETTINGS))
ECO1_EXPECTED := $(foreach bit,0 1 2 3 4 5 6,drop_mask[$(bit)] xrdata[$(bit)]) int_status[1]
ECO1_DIFF = python3 scripts/eco_diff.py --routed $(PNR_DIR)/final.v --module ire_regs --instance u_regs \
	--lef $(ECO1_LEFS) --liberty $(ECO1_LIBERTY) --scan-swap "$(ECO1_SCAN_SWAP)" --expect $(ECO1_EXPECTED)

$(ECO1_PNR)/difference.sha256: $(ECO1_DIR)/regs_released/ire.v $(ECO1_DIR)/regs_patched/ire.v \
		$(PNR_DIR)/final.v scripts/eco_diff.py $(PNR_SETTINGS) FORCE
	$(pnr_stamp)

$(ECO1_PNR)/difference.txt $(ECO1_PNR)/patch.txt &: $(ECO1_PNR)/difference.sha256
	$(ECO1_DIFF) --released $(ECO1_DIR)/regs_released/ire.v --patched $(ECO1_DIR)/regs_patched/ire.v \
		--output $(ECO1_PNR)/difference.txt --patch $(ECO1_PNR)/patch.txt

# Run a step of the change on the layout, keep its log, and drop its
# database if it fails
ECO1_ENV = PNR_SETTINGS=$(PNR_SETTINGS) PNR_DIR=$(ECO1_PNR) ECO1_BASE=$(PNR_DIR) ECO1_PATCH=$(ECO1_PNR)/patch.txt

define eco1_run
	@mkdir -p $(ECO1_PNR)/reports
	@echo "pnr: running $(1) for the change"
	@{ $(ECO1_ENV) $(3) /usr/bin/time -f "pnr: $(2) took %e s, peak %M kB" \
		$(PNR) -threads $(BACK_THREADS) -no_splash -exit flow/$(1).tcl 2>&1; \
		echo $$? > $(ECO1_PNR)/$(2).status; } | tee $(ECO1_PNR)/$(2).log
	@if [ "$$(cat $(ECO1_PNR)/$(2).status)" != 0 ]; then rm -f $(ECO1_PNR)/$(2).odb; exit 1; fi
endef

# Edit, place and route the change on the released layout
$(ECO1_PNR)/6c_routed.sha256: $(ECO1_PNR)/patch.txt $(PNR_DIR)/final.sha256 \
		$(PNR_DIR)/scan_chains_cts.txt flow/eco1.tcl flow/common.tcl $(PNR_SETTINGS) constraints/ire_func.sdc FORCE
	$(pnr_stamp)

$(ECO1_PNR)/6c_routed.odb $(ECO1_PNR)/scan_chains_cts.txt &: $(ECO1_PNR)/6c_routed.sha256 \
		| $(PNR_DIR)/final.odb
	$(call eco1_run,eco1,6c_routed,ECO1_STEP=layout)
	@touch $(ECO1_PNR)/6c_routed.odb $(ECO1_PNR)/scan_chains_cts.txt

# Repair hold where the change reaches, and fill
$(ECO1_PNR)/6_eco.sha256: $(ECO1_PNR)/6c_routed.sha256 flow/eco1.tcl flow/common.tcl FORCE
	$(pnr_stamp)

$(ECO1_PNR)/6_eco.odb: $(ECO1_PNR)/6_eco.sha256 | $(ECO1_PNR)/6c_routed.odb
	$(call eco1_run,eco1,6_eco,ECO1_STEP=repair)
	@touch $@

# Views of the changed layout, written by the release's own stages
ECO1_BACK_ENV = PNR_SETTINGS=$(PNR_SETTINGS) PNR_DIR=$(ECO1_PNR)
ECO1_VIEWS = $(addprefix $(ECO1_PNR)/,final.odb final.def final.v ire.lef final_lefs.txt final_cells.txt)

$(ECO1_PNR)/final.sha256: $(ECO1_PNR)/6_eco.sha256 flow/finish.tcl FORCE
	$(pnr_stamp)

$(ECO1_VIEWS) &: $(ECO1_PNR)/final.sha256 | $(ECO1_PNR)/6_eco.odb
	$(call eco1_run,finish,final)
	@touch $(ECO1_VIEWS)

$(ECO1_PNR)/final_%.spef: $(ECO1_PNR)/final.sha256 | $(ECO1_PNR)/final.odb
	$(call eco1_run,finish,extract_$*,PNR_CORNER=$*)
	@touch $@

$(ECO1_PNR)/ire_%_model.sdc: constraints/ire_%.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO1_PNR)/model_func_%.sha256: $(ECO1_PNR)/final.sha256 $(ECO1_PNR)/ire_func_model.sdc FORCE
	$(pnr_stamp)

$(ECO1_PNR)/model_shift_%.sha256: $(ECO1_PNR)/final.sha256 $(ECO1_PNR)/ire_shift_model.sdc FORCE
	$(pnr_stamp)

.PRECIOUS: $(ECO1_PNR)/model_func_%.sha256 $(ECO1_PNR)/model_shift_%.sha256

$(ECO1_PNR)/ire_func_%.lib: $(ECO1_PNR)/model_func_%.sha256 $(ECO1_PNR)/final_%.spef | $(ECO1_PNR)/final.odb
	$(call eco1_run,finish,model_func_$*,PNR_CORNER=$* PNR_MODE=func PNR_MODEL_SDC=$(ECO1_PNR)/ire_func_model.sdc)
	@touch $@

$(ECO1_PNR)/ire_shift_%.lib: $(ECO1_PNR)/model_shift_%.sha256 $(ECO1_PNR)/final_%.spef | $(ECO1_PNR)/final.odb
	$(call eco1_run,finish,model_shift_$*,PNR_CORNER=$* PNR_MODE=shift PNR_MODEL_SDC=$(ECO1_PNR)/ire_shift_model.sdc)
	@touch $@

$(ECO1_PNR)/gds.sha256: $(ECO1_PNR)/final.sha256 scripts/stream_gds.py FORCE
	$(pnr_stamp)

$(ECO1_PNR)/final.gds: $(ECO1_PNR)/gds.sha256 | $(ECO1_VIEWS)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO1_PNR)/final.def --tech $(BACK_LYT) \
		--lefs $(ECO1_PNR)/final_lefs.txt --cells $(ECO1_PNR)/final_cells.txt \
		--allow-empty 'fake.*' --top ire -o $@ 2>&1 | tee $(ECO1_PNR)/gds.log
	@test -s $@

eco1: eco1-synth $(ECO1_PNR)/final.gds $(addprefix $(ECO1_PNR)/,final_ss.spef final_ff.spef \
	ire_func_ss.lib ire_func_ff.lib ire_shift_ss.lib ire_shift_ff.lib)

# Hold the changed layout to the released one: no released cell moved or
# resized, and the outline, pins, grid and rows as they were. Then show that
# the checks fail on bad inputs: the difference with the released RTL in
# place of the patched one, a DEF with one released cell moved, and the
# repair on a clock so short that the changed paths miss setup.
.PHONY: eco1-check
eco1-check: $(ECO1_PNR)/final.def $(ECO1_PNR)/difference.txt
	python3 scripts/eco_figures.py --before $(PNR_DIR)/final.def --after $(ECO1_PNR)/final.def \
		--output $(ECO1_PNR)/figures.txt
	@echo "eco1-check: the difference of the released RTL with itself must fail"
	@if $(ECO1_DIFF) --released $(ECO1_DIR)/regs_released/ire.v --patched $(ECO1_DIR)/regs_released/ire.v \
		--output $(ECO1_PNR)/unchanged_difference.txt --patch $(ECO1_PNR)/unchanged_patch.txt \
		> $(ECO1_PNR)/unchanged_difference.log 2>&1; then \
		echo "eco1-check: the unchanged RTL passed"; exit 1; fi
	@grep -m 1 FAIL $(ECO1_PNR)/unchanged_difference.log
	@echo "eco1-check: a DEF with one released cell moved must fail"
	@awk '!done && /^    - u_regs.xrdata\\\[8\\\]/ { sub(/PLACED \( [0-9]+/, "PLACED ( 100000"); done = 1 } { print }' \
		$(ECO1_PNR)/final.def > $(ECO1_PNR)/moved.def
	@if python3 scripts/eco_figures.py --before $(PNR_DIR)/final.def --after $(ECO1_PNR)/moved.def \
		> $(ECO1_PNR)/moved.log 2>&1; then echo "eco1-check: the moved copy passed"; exit 1; fi
	@grep -m 1 FAIL $(ECO1_PNR)/moved.log
	@echo "eco1-check: the repair of the change with clk_core at 300 ps must stop on setup"
	@mkdir -p $(ECO1_PNR)/tight
	@sed 's/^create_clock -name clk_core -period 1111 /create_clock -name clk_core -period 300 /' \
		constraints/ire_func.sdc > $(ECO1_PNR)/tight/ire_func.sdc
	@sed 's|^set sdc_file .*|set sdc_file $(ECO1_PNR)/tight/ire_func.sdc|' $(PNR_SETTINGS) > $(ECO1_PNR)/tight/settings.tcl
	@ln -sf ../6c_routed.odb ../touched_nets.txt $(ECO1_PNR)/tight/
	@if PNR_SETTINGS=$(ECO1_PNR)/tight/settings.tcl PNR_DIR=$(ECO1_PNR)/tight ECO1_BASE=$(PNR_DIR) ECO1_STEP=repair \
		$(PNR) -threads $(BACK_THREADS) -no_splash -exit flow/eco1.tcl > $(ECO1_PNR)/tight/repair.log 2>&1; then \
		echo "eco1-check: the repair met setup at 300 ps"; exit 1; fi
	@grep -m 1 'miss setup' $(ECO1_PNR)/tight/repair.log
	@echo "eco1-check: the three bad inputs failed as they must"
