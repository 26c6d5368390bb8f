# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-checks
HANDOFF_SIGNOFF_SDC := /opt/signoff/sdc.tcl
HANDOFF_PNR = $(PNR) -threads $(BACK_THREADS) -no_splash -exit
HANDOFF_TOLERANCE := 3
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),ire_$(mode)_$(corner)))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,ire.gds ire.lef ire.v ire_ss.spef ire_ff.spef \
	$(addsuffix .lib,$(HANDOFF_MODELS)) ire_func.sdc ire_shift.sdc skew_schedule.rst)

.PHONY: handoff handoff-sdc check-handoff-sdc check-liberty check-lef

# Collect the views, check them, and list them with their checksums. Each
# check first removes the manifest, so that it stands only beside views that
# passed.
handoff: $(HANDOFF_FILES) check-handoff-sdc check-liberty check-lef scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR)/manifest.txt \
		ire.gds:final:$(PNR_DIR)/final.gds:copy ire.lef:final:$(PNR_DIR)/ire.lef:copy \
		ire.v:final:$(PNR_DIR)/final.v:copy \
		$(foreach corner,$(HANDOFF_CORNERS),ire_$(corner).spef:final:$(PNR_DIR)/final_$(corner).spef:copy) \
		$(foreach view,$(HANDOFF_MODELS),$(view).lib:final:$(PNR_DIR)/$(view).lib:copy) \
		$(foreach mode,$(HANDOFF_MODES),ire_$(mode).sdc:handoff-sdc:constraints/ire_$(mode).sdc:made) \
		skew_schedule.rst:committed:doc/skew_schedule.rst:copy
	@echo "handoff: $(HANDOFF_DIR) holds every view, and every check passed"

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_DIR)/ire.gds: $(PNR_DIR)/final.gds
	$(handoff_copy)

$(HANDOFF_DIR)/ire.lef: $(PNR_DIR)/ire.lef
	$(handoff_copy)

$(HANDOFF_DIR)/ire.v: $(PNR_DIR)/final.v
	$(handoff_copy)

$(HANDOFF_DIR)/ire_%.spef: $(PNR_DIR)/final_%.spef
	$(handoff_copy)

$(HANDOFF_DIR)/ire_%.lib: $(PNR_DIR)/ire_%.lib
	$(handoff_copy)

$(HANDOFF_DIR)/skew_schedule.rst: doc/skew_schedule.rst
	$(handoff_copy)

# Resolve each mode's port references as the project's constraints do, in
# the routed layout at each corner alone and at both together
# (references_MODE_ss, _ff and _both)
handoff_mode = $(firstword $(subst _, ,$*))
handoff_set = $(lastword $(subst _, ,$*))
handoff_corners = $(if $(filter both,$(handoff_set)),$(HANDOFF_CORNERS),$(handoff_set))

$(HANDOFF_WORK)/references_%.txt: $(PNR_DIR)/final.v $(PNR_DIR)/final_ss.spef $(PNR_DIR)/final_ff.spef \
		constraints/ire_func.sdc constraints/ire_shift.sdc scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	@echo "handoff: resolving the $(handoff_mode) references at $(handoff_corners)"
	@PNR_SETTINGS=$(PNR_SETTINGS) HANDOFF_JOB=references HANDOFF_CORNERS="$(handoff_corners)" \
		HANDOFF_NETLIST=$(PNR_DIR)/final.v HANDOFF_TOP=ire \
		HANDOFF_SPEF="$(foreach corner,$(handoff_corners),$(PNR_DIR)/final_$(corner).spef)" \
		HANDOFF_SDC=constraints/ire_$(handoff_mode).sdc HANDOFF_OUT=$@ \
		$(HANDOFF_PNR) scripts/handoff_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }
	@grep 'resolves to' $@.log

# Write the hand-off constraints, and the two copies that the model check
# times with, which give every port a delay of 0 against its clock's edge,
# with and without drivers
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ire_$(mode).sdc)

HANDOFF_REFERENCES = $(HANDOFF_WORK)/references_%_ss.txt $(HANDOFF_WORK)/references_%_ff.txt \
	$(HANDOFF_WORK)/references_%_both.txt

$(HANDOFF_DIR)/ire_%.sdc: constraints/ire_%.sdc scripts/handoff_sdc.tcl $(HANDOFF_REFERENCES)
	@mkdir -p $(@D)
	tclsh scripts/handoff_sdc.tcl handoff $< $(HANDOFF_SIGNOFF_SDC) $@ $(filter %.txt,$^)

$(HANDOFF_WORK)/ire_%_zero.sdc: constraints/ire_%.sdc scripts/handoff_sdc.tcl $(HANDOFF_REFERENCES)
	tclsh scripts/handoff_sdc.tcl zero $< $(HANDOFF_SIGNOFF_SDC) $@ $(filter %.txt,$^)

$(HANDOFF_WORK)/ire_%_undriven.sdc: constraints/ire_%.sdc scripts/handoff_sdc.tcl $(HANDOFF_REFERENCES)
	tclsh scripts/handoff_sdc.tcl undriven $< $(HANDOFF_SIGNOFF_SDC) $@ $(filter %.txt,$^)

.PRECIOUS: $(HANDOFF_WORK)/references_%.txt $(HANDOFF_WORK)/ire_%_zero.sdc $(HANDOFF_WORK)/ire_%_undriven.sdc

# Time each hand-off SDC against the project's in each mode and corner, then
# a copy whose clk_core ports count from the clock pin, which must fail
check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ire_$(mode).sdc) \
		$(PNR_DIR)/final.v $(PNR_DIR)/final_ss.spef $(PNR_DIR)/final_ff.spef scripts/check_handoff_sdc.py
	@rm -f $(HANDOFF_DIR)/manifest.txt
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		python3 scripts/check_handoff_sdc.py --pnr "$(HANDOFF_PNR)" --settings $(PNR_SETTINGS) \
			--netlist $(PNR_DIR)/final.v --spef $(PNR_DIR)/final_$$corner.spef --corner $$corner \
			--project constraints/ire_$$mode.sdc --handoff $(HANDOFF_DIR)/ire_$$mode.sdc \
			--work $(HANDOFF_WORK)/sdc --tolerance $(HANDOFF_TOLERANCE) || status=1; \
	done; done; \
	[ $$status = 0 ] || { echo "check-handoff-sdc: FAIL"; exit 1; }
	@echo "check-handoff-sdc: checking a copy whose clk_core ports count from the clock pin, which must fail"
	@sed '/-clock clk_core /s/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_DIR)/ire_func.sdc \
		> $(HANDOFF_WORK)/ire_func_unreferenced.sdc
	@if python3 scripts/check_handoff_sdc.py --pnr "$(HANDOFF_PNR)" --settings $(PNR_SETTINGS) \
		--netlist $(PNR_DIR)/final.v --spef $(PNR_DIR)/final_ss.spef --corner ss \
		--project constraints/ire_func.sdc --handoff $(HANDOFF_WORK)/ire_func_unreferenced.sdc \
		--work $(HANDOFF_WORK)/sdc --tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_WORK)/unreferenced.log 2>&1; then \
		echo "check-handoff-sdc: the copy passed"; exit 1; fi
	@grep -m 3 'FAIL port slacks' $(HANDOFF_WORK)/unreferenced.log || \
		{ echo "check-handoff-sdc: no verdict, see $(HANDOFF_WORK)/unreferenced.log"; exit 1; }
	@echo "check-handoff-sdc: the copy failed as it must"

# Edit of a model that moves eg_credit's transition limit and setup tables
# 10 ps up
handoff_move_credit = '$$pin = 1 if /pin\("eg_credit"\)/; $$pin = 0 if $$pin && /pin\("(?!eg_credit)/; s/(max_transition : )([\d.]+)/$$1 . ($$2 + 10)/e if $$pin; $$setup = $$pin && (/setup_rising/ || ($$setup && !/timing\(\)/)); s/(-?\d+\.?\d*)/$$1 + 10/ge if $$setup && /^\s*(values\(|")/'

# Time each model against the flat block, then a copy of the functional SS
# model whose eg_credit setup is 10 ps later and transition limit 10 ps
# higher, which must fail
check-liberty: $(addprefix $(PNR_DIR)/,$(addsuffix .lib,$(HANDOFF_MODELS))) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/ire_$(mode)_zero.sdc $(HANDOFF_WORK)/ire_$(mode)_undriven.sdc) \
		$(PNR_DIR)/ire.lef scripts/check_liberty.py
	@rm -f $(HANDOFF_DIR)/manifest.txt
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		python3 scripts/check_liberty.py --pnr "$(HANDOFF_PNR)" --settings $(PNR_SETTINGS) \
			--netlist $(PNR_DIR)/final.v --spef $(PNR_DIR)/final_$$corner.spef --corner $$corner \
			--model $(PNR_DIR)/ire_$${mode}_$$corner.lib --lef $(PNR_DIR)/ire.lef \
			--sdc $(HANDOFF_WORK)/ire_$${mode}_zero.sdc --undriven $(HANDOFF_WORK)/ire_$${mode}_undriven.sdc \
			--work $(HANDOFF_WORK)/liberty --tolerance $(HANDOFF_TOLERANCE) || status=1; \
	done; done; \
	[ $$status = 0 ] || { echo "check-liberty: FAIL"; exit 1; }
	@echo "check-liberty: checking a copy with eg_credit's setup and transition limit moved, which must fail"
	@perl -pe $(handoff_move_credit) \
		$(PNR_DIR)/ire_func_ss.lib > $(HANDOFF_WORK)/ire_func_ss_moved.lib
	@if python3 scripts/check_liberty.py --pnr "$(HANDOFF_PNR)" --settings $(PNR_SETTINGS) \
		--netlist $(PNR_DIR)/final.v --spef $(PNR_DIR)/final_ss.spef --corner ss \
		--model $(HANDOFF_WORK)/ire_func_ss_moved.lib --lef $(PNR_DIR)/ire.lef \
		--sdc $(HANDOFF_WORK)/ire_func_zero.sdc --undriven $(HANDOFF_WORK)/ire_func_undriven.sdc \
		--work $(HANDOFF_WORK)/liberty --tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_WORK)/moved.log 2>&1; then \
		echo "check-liberty: the copy passed"; exit 1; fi
	@grep -m 3 'check_liberty: FAIL' $(HANDOFF_WORK)/moved.log || \
		{ echo "check-liberty: no verdict, see $(HANDOFF_WORK)/moved.log"; exit 1; }
	@echo "check-liberty: the copy failed as it must"

# Hold the abstract to the routed DEF, then a copy with one pin on another
# layer, which must fail
check-lef: $(PNR_DIR)/ire.lef $(PNR_DIR)/final.def scripts/check_lef.py
	@rm -f $(HANDOFF_DIR)/manifest.txt
	python3 scripts/check_lef.py --lef $(PNR_DIR)/ire.lef --def $(PNR_DIR)/final.def
	@mkdir -p $(HANDOFF_WORK)
	@echo "check-lef: checking a copy with eg_credit on M3, which must fail"
	@sed '/^  PIN eg_credit$$/,/^  END eg_credit$$/s/LAYER M[0-9]/LAYER M3/' $(PNR_DIR)/ire.lef \
		> $(HANDOFF_WORK)/ire_moved.lef
	@if python3 scripts/check_lef.py --lef $(HANDOFF_WORK)/ire_moved.lef --def $(PNR_DIR)/final.def \
		> $(HANDOFF_WORK)/lef_moved.log 2>&1; then \
		echo "check-lef: the copy passed"; exit 1; fi
	@grep -m 3 'FAIL' $(HANDOFF_WORK)/lef_moved.log || \
		{ echo "check-lef: no verdict, see $(HANDOFF_WORK)/lef_moved.log"; exit 1; }
	@echo "check-lef: the copy failed as it must"
