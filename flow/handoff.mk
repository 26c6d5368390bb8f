# Hand-off views

# Layout to hand off. By default the views of $(BUILD)/pnr go to
# $(BUILD)/handoff. HANDOFF_LAYOUT=eco1 takes those of $(BUILD)/eco1/pnr
# instead and writes $(BUILD)/handoff-1.1, HANDOFF_LAYOUT=g1 those of the
# 1 GHz grade in $(BUILD)/g1/pnr for $(BUILD)/handoff-1.3, HANDOFF_LAYOUT=eco2
# those of its second engineering change for $(BUILD)/handoff-1.4, HANDOFF_LAYOUT=lp
# those of the low-power layout for $(BUILD)/handoff-1.5, HANDOFF_LAYOUT=lanes4
# those of the 4-lane derivative for $(BUILD)/handoff-1.6, and another layout
# needs its HANDOFF_RELEASE as well. The layout's folder must hold the names
# that the finishing stage writes.
HANDOFF_LAYOUT ?=
HANDOFF_RELEASE ?= $(if $(filter eco1,$(HANDOFF_LAYOUT)),1.1,$(if $(filter g1,$(HANDOFF_LAYOUT)),1.3,$(if \
	$(filter eco2,$(HANDOFF_LAYOUT)),1.4,$(if $(filter lp,$(HANDOFF_LAYOUT)),1.5,$(if \
	$(filter lanes4,$(HANDOFF_LAYOUT)),1.6)))))
ifneq ($(HANDOFF_LAYOUT),)
ifeq ($(HANDOFF_RELEASE),)
$(error HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) needs HANDOFF_RELEASE, the release that its views make up)
endif
HANDOFF_VIEWS ?= $(BUILD)/$(HANDOFF_LAYOUT)/pnr
HANDOFF_NAME := handoff-$(HANDOFF_RELEASE)
else
HANDOFF_VIEWS ?= $(PNR_DIR)
HANDOFF_NAME := handoff
endif

# Settings and constraints that the layout was made with. The grade has its
# own settings and functional constraints, and shares the shift constraints.
ifeq ($(HANDOFF_LAYOUT),lp)
HANDOFF_SETTINGS ?= flow/settings_lp.tcl
endif
ifeq ($(HANDOFF_LAYOUT),lanes4)
HANDOFF_SETTINGS ?= flow/settings_lanes4.tcl
endif
ifneq ($(filter g1 eco2 lp,$(HANDOFF_LAYOUT)),)
HANDOFF_SETTINGS ?= flow/settings_1g.tcl
HANDOFF_SDC_func ?= constraints/ire_1g_func.sdc
HANDOFF_SPARES := spare_cells.txt
endif

# The spares that the second engineering change uses, held to its
# connections and marked in the table
ifeq ($(HANDOFF_LAYOUT),eco2)
HANDOFF_SPARE_OPTIONS := --connections flow/eco2_connections.txt --start $(BUILD)/g1/pnr/final.def
endif
HANDOFF_SETTINGS ?= $(PNR_SETTINGS)
HANDOFF_SDC_func ?= constraints/ire_func.sdc
HANDOFF_SDC_shift ?= constraints/ire_shift.sdc

# Integration notes, whose scan table of the release is checked
HANDOFF_NOTES ?= doc/integration.rst

HANDOFF_DIR := $(BUILD)/$(HANDOFF_NAME)
HANDOFF_WORK := $(BUILD)/$(HANDOFF_NAME)-checks
HANDOFF_SIGNOFF_SDC := /opt/signoff/sdc.tcl
HANDOFF_PNR = $(PNR) -threads $(BACK_THREADS) -no_splash -exit
HANDOFF_TOLERANCE := 3
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),ire_$(mode)_$(corner)))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,ire.gds ire.lef ire.v ire_ss.spef ire_ff.spef \
	$(addsuffix .lib,$(HANDOFF_MODELS)) ire_func.sdc ire_shift.sdc skew_schedule.rst $(HANDOFF_SPARES))

.PHONY: handoff handoff-views handoff-lef handoff-sdc check-handoff-sdc check-liberty check-lef check-scan-table

# Hand off the layout that HANDOFF_LAYOUT names. Release 1.0's views, the
# default, are made by handoff-views alone.
ifneq ($(HANDOFF_LAYOUT),)
handoff: handoff-views
endif

# Collect the views, check them, and list them with their checksums. Each
# check first removes the manifest, so that it stands only beside views that
# passed.
handoff-views: $(HANDOFF_FILES) check-handoff-sdc check-liberty check-lef check-scan-table scripts/handoff_manifest.py
	@echo "handoff: views of $(HANDOFF_VIEWS) into $(HANDOFF_DIR)"
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR)/manifest.txt --layout $(HANDOFF_VIEWS) \
		ire.gds:final:$(HANDOFF_VIEWS)/final.gds:copy ire.lef:handoff-lef:$(HANDOFF_VIEWS)/ire.lef:made \
		ire.v:final:$(HANDOFF_VIEWS)/final.v:copy \
		$(foreach corner,$(HANDOFF_CORNERS),ire_$(corner).spef:final:$(HANDOFF_VIEWS)/final_$(corner).spef:copy) \
		$(foreach view,$(HANDOFF_MODELS),$(view).lib:final:$(HANDOFF_VIEWS)/$(view).lib:copy) \
		$(foreach mode,$(HANDOFF_MODES),ire_$(mode).sdc:handoff-sdc:$(HANDOFF_SDC_$(mode)):made) \
		skew_schedule.rst:committed:doc/skew_schedule.rst:copy \
		$(if $(HANDOFF_SPARES),spare_cells.txt:check-spares:$(HANDOFF_VIEWS)/final.def:made)
	@echo "handoff: $(HANDOFF_DIR) holds every view, and every check passed"

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_DIR)/ire.gds: $(HANDOFF_VIEWS)/final.gds
	$(handoff_copy)

$(HANDOFF_DIR)/ire.v: $(HANDOFF_VIEWS)/final.v
	$(handoff_copy)

$(HANDOFF_DIR)/ire_%.spef: $(HANDOFF_VIEWS)/final_%.spef
	$(handoff_copy)

$(HANDOFF_DIR)/ire_%.lib: $(HANDOFF_VIEWS)/ire_%.lib
	$(handoff_copy)

# Open the supply straps in the layout's abstract, whose obstruction on the
# top layer covers them, so that the chip's grid can reach them
handoff-lef: $(HANDOFF_DIR)/ire.lef

$(HANDOFF_DIR)/ire.lef: $(HANDOFF_VIEWS)/ire.lef $(HANDOFF_VIEWS)/final_lefs.txt scripts/abstract_lef.py
	@mkdir -p $(@D)
	python3 scripts/abstract_lef.py --lef $< --lefs $(HANDOFF_VIEWS)/final_lefs.txt --out $@

$(HANDOFF_DIR)/skew_schedule.rst: doc/skew_schedule.rst
	$(handoff_copy)

# Table of the spare cells, written by their check of the final DEF
$(HANDOFF_DIR)/spare_cells.txt: $(HANDOFF_VIEWS)/final.def scripts/check_spares.py $(HANDOFF_SETTINGS)
	@mkdir -p $(@D)
	python3 scripts/check_spares.py --def $< --settings $(HANDOFF_SETTINGS) $(HANDOFF_SPARE_OPTIONS) \
		--table $@ || { rm -f $@; exit 1; }

# Resolve each mode's port references as the project's constraints do, in
# the routed layout at each corner alone and at both together
# (references_MODE_ss, _ff and _both)
handoff_mode = $(firstword $(subst _, ,$*))
handoff_set = $(lastword $(subst _, ,$*))
handoff_corners = $(if $(filter both,$(handoff_set)),$(HANDOFF_CORNERS),$(handoff_set))

$(HANDOFF_WORK)/references_%.txt: $(HANDOFF_VIEWS)/final.v $(HANDOFF_VIEWS)/final_ss.spef $(HANDOFF_VIEWS)/final_ff.spef \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(mode))) scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	@echo "handoff: resolving the $(handoff_mode) references at $(handoff_corners)"
	@PNR_SETTINGS=$(HANDOFF_SETTINGS) HANDOFF_JOB=references HANDOFF_CORNERS="$(handoff_corners)" \
		HANDOFF_NETLIST=$(HANDOFF_VIEWS)/final.v HANDOFF_TOP=ire \
		HANDOFF_SPEF="$(foreach corner,$(handoff_corners),$(HANDOFF_VIEWS)/final_$(corner).spef)" \
		HANDOFF_SDC=$(HANDOFF_SDC_$(handoff_mode)) HANDOFF_OUT=$@ \
		$(HANDOFF_PNR) scripts/handoff_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }
	@grep 'resolves to' $@.log

# Write the hand-off constraints, and the two copies that the model check
# times with, which give every port a delay of 0 against its clock's edge,
# with and without drivers
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ire_$(mode).sdc)

HANDOFF_REFERENCES = $(HANDOFF_WORK)/references_%_ss.txt $(HANDOFF_WORK)/references_%_ff.txt \
	$(HANDOFF_WORK)/references_%_both.txt

$(foreach mode,$(HANDOFF_MODES),$(eval $(HANDOFF_DIR)/ire_$(mode).sdc $(HANDOFF_WORK)/ire_$(mode)_zero.sdc \
	$(HANDOFF_WORK)/ire_$(mode)_undriven.sdc: $(HANDOFF_SDC_$(mode))))

$(HANDOFF_DIR)/ire_%.sdc: scripts/handoff_sdc.tcl $(HANDOFF_REFERENCES)
	@mkdir -p $(@D)
	tclsh scripts/handoff_sdc.tcl handoff $(HANDOFF_SDC_$*) $(HANDOFF_SIGNOFF_SDC) $@ $(filter %.txt,$^)

$(HANDOFF_WORK)/ire_%_zero.sdc: scripts/handoff_sdc.tcl $(HANDOFF_REFERENCES)
	tclsh scripts/handoff_sdc.tcl zero $(HANDOFF_SDC_$*) $(HANDOFF_SIGNOFF_SDC) $@ $(filter %.txt,$^)

$(HANDOFF_WORK)/ire_%_undriven.sdc: scripts/handoff_sdc.tcl $(HANDOFF_REFERENCES)
	tclsh scripts/handoff_sdc.tcl undriven $(HANDOFF_SDC_$*) $(HANDOFF_SIGNOFF_SDC) $@ $(filter %.txt,$^)

.PRECIOUS: $(HANDOFF_WORK)/references_%.txt $(HANDOFF_WORK)/ire_%_zero.sdc $(HANDOFF_WORK)/ire_%_undriven.sdc

# Time each hand-off SDC against the project's in each mode and corner, then
# a copy whose clk_core ports count from the clock pin, which must fail
check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ire_$(mode).sdc) \
		$(HANDOFF_VIEWS)/final.v $(HANDOFF_VIEWS)/final_ss.spef $(HANDOFF_VIEWS)/final_ff.spef scripts/check_handoff_sdc.py
	@rm -f $(HANDOFF_DIR)/manifest.txt
	@status=0; \
	for pair in $(foreach mode,$(HANDOFF_MODES),$(mode):$(HANDOFF_SDC_$(mode))); do \
		mode=$${pair%%:*}; project=$${pair#*:}; \
		for corner in $(HANDOFF_CORNERS); do \
		python3 scripts/check_handoff_sdc.py --pnr "$(HANDOFF_PNR)" --settings $(HANDOFF_SETTINGS) \
			--netlist $(HANDOFF_VIEWS)/final.v --spef $(HANDOFF_VIEWS)/final_$$corner.spef --corner $$corner \
			--project $$project --handoff $(HANDOFF_DIR)/ire_$$mode.sdc \
			--work $(HANDOFF_WORK)/sdc --tolerance $(HANDOFF_TOLERANCE) || status=1; \
	done; done; \
	[ $$status = 0 ] || { echo "check-handoff-sdc: FAIL"; exit 1; }
	@echo "check-handoff-sdc: checking a copy whose clk_core ports count from the clock pin, which must fail"
	@sed '/-clock clk_core /s/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_DIR)/ire_func.sdc \
		> $(HANDOFF_WORK)/ire_func_unreferenced.sdc
	@if python3 scripts/check_handoff_sdc.py --pnr "$(HANDOFF_PNR)" --settings $(HANDOFF_SETTINGS) \
		--netlist $(HANDOFF_VIEWS)/final.v --spef $(HANDOFF_VIEWS)/final_ss.spef --corner ss \
		--project $(HANDOFF_SDC_func) --handoff $(HANDOFF_WORK)/ire_func_unreferenced.sdc \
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
check-liberty: $(addprefix $(HANDOFF_VIEWS)/,$(addsuffix .lib,$(HANDOFF_MODELS))) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/ire_$(mode)_zero.sdc $(HANDOFF_WORK)/ire_$(mode)_undriven.sdc) \
		$(HANDOFF_DIR)/ire.lef scripts/check_liberty.py
	@rm -f $(HANDOFF_DIR)/manifest.txt
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		python3 scripts/check_liberty.py --pnr "$(HANDOFF_PNR)" --settings $(HANDOFF_SETTINGS) \
			--netlist $(HANDOFF_VIEWS)/final.v --spef $(HANDOFF_VIEWS)/final_$$corner.spef --corner $$corner \
			--model $(HANDOFF_VIEWS)/ire_$${mode}_$$corner.lib --lef $(HANDOFF_DIR)/ire.lef \
			--sdc $(HANDOFF_WORK)/ire_$${mode}_zero.sdc --undriven $(HANDOFF_WORK)/ire_$${mode}_undriven.sdc \
			--work $(HANDOFF_WORK)/liberty --tolerance $(HANDOFF_TOLERANCE) || status=1; \
	done; done; \
	[ $$status = 0 ] || { echo "check-liberty: FAIL"; exit 1; }
	@echo "check-liberty: checking a copy with eg_credit's setup and transition limit moved, which must fail"
	@perl -pe $(handoff_move_credit) \
		$(HANDOFF_VIEWS)/ire_func_ss.lib > $(HANDOFF_WORK)/ire_func_ss_moved.lib
	@if python3 scripts/check_liberty.py --pnr "$(HANDOFF_PNR)" --settings $(HANDOFF_SETTINGS) \
		--netlist $(HANDOFF_VIEWS)/final.v --spef $(HANDOFF_VIEWS)/final_ss.spef --corner ss \
		--model $(HANDOFF_WORK)/ire_func_ss_moved.lib --lef $(HANDOFF_DIR)/ire.lef \
		--sdc $(HANDOFF_WORK)/ire_func_zero.sdc --undriven $(HANDOFF_WORK)/ire_func_undriven.sdc \
		--work $(HANDOFF_WORK)/liberty --tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_WORK)/moved.log 2>&1; then \
		echo "check-liberty: the copy passed"; exit 1; fi
	@grep -m 3 'check_liberty: FAIL' $(HANDOFF_WORK)/moved.log || \
		{ echo "check-liberty: no verdict, see $(HANDOFF_WORK)/moved.log"; exit 1; }
	@echo "check-liberty: the copy failed as it must"

# Hold the hand-off abstract to the routed DEF, then two copies that must
# fail: one with a pin on another layer, and the abstract as the layout
# wrote it, whose obstruction covers the supply pins
HANDOFF_CHECK_LEF = python3 scripts/check_lef.py --def $(HANDOFF_VIEWS)/final.def --lefs $(HANDOFF_VIEWS)/final_lefs.txt

check-lef: $(HANDOFF_DIR)/ire.lef $(HANDOFF_VIEWS)/ire.lef $(HANDOFF_VIEWS)/final.def $(HANDOFF_VIEWS)/final_lefs.txt \
		scripts/check_lef.py
	@rm -f $(HANDOFF_DIR)/manifest.txt
	$(HANDOFF_CHECK_LEF) --lef $(HANDOFF_DIR)/ire.lef
	@mkdir -p $(HANDOFF_WORK)
	@echo "check-lef: checking a copy with eg_credit on M3, which must fail"
	@sed '/^  PIN eg_credit$$/,/^  END eg_credit$$/s/LAYER M[0-9]/LAYER M3/' $(HANDOFF_DIR)/ire.lef \
		> $(HANDOFF_WORK)/ire_moved.lef
	@if $(HANDOFF_CHECK_LEF) --lef $(HANDOFF_WORK)/ire_moved.lef > $(HANDOFF_WORK)/lef_moved.log 2>&1; then \
		echo "check-lef: the copy passed"; exit 1; fi
	@grep -m 3 'FAIL' $(HANDOFF_WORK)/lef_moved.log || \
		{ echo "check-lef: no verdict, see $(HANDOFF_WORK)/lef_moved.log"; exit 1; }
	@echo "check-lef: the copy failed as it must"
	@echo "check-lef: checking the layout's own abstract, whose obstruction covers the supply pins, which must fail"
	@if $(HANDOFF_CHECK_LEF) --lef $(HANDOFF_VIEWS)/ire.lef > $(HANDOFF_WORK)/lef_covered.log 2>&1; then \
		echo "check-lef: the layout's own abstract passed"; exit 1; fi
	@grep -m 3 'FAIL .*pin clearance' $(HANDOFF_WORK)/lef_covered.log || \
		{ echo "check-lef: no verdict on the supply pins, see $(HANDOFF_WORK)/lef_covered.log"; exit 1; }
	@echo "check-lef: the layout's own abstract failed as it must"

# Hold the scan table of the integration notes for this release to the
# layout's chain list, then a list with one flop taken off chain 0, which
# must fail
HANDOFF_SCAN_RELEASE = $(or $(HANDOFF_RELEASE),1.0)

check-scan-table: $(HANDOFF_VIEWS)/scan_chains_cts.txt $(HANDOFF_NOTES) scripts/check_scan_table.py
	@rm -f $(HANDOFF_DIR)/manifest.txt
	python3 scripts/check_scan_table.py --doc $(HANDOFF_NOTES) --release $(HANDOFF_SCAN_RELEASE) --chains $<
	@mkdir -p $(HANDOFF_WORK)
	@echo "check-scan-table: checking a list with chain 0 one flop shorter, which must fail"
	@awk '$$1 == "chain" && $$2 == 0 { $$4 = $$4 - 1 } { print }' $< > $(HANDOFF_WORK)/scan_chains_short.txt
	@if python3 scripts/check_scan_table.py --doc $(HANDOFF_NOTES) --release $(HANDOFF_SCAN_RELEASE) \
		--chains $(HANDOFF_WORK)/scan_chains_short.txt > $(HANDOFF_WORK)/scan_short.log 2>&1; then \
		echo "check-scan-table: the shorter list passed"; exit 1; fi
	@grep -m 2 'chain 0 is\|FAIL' $(HANDOFF_WORK)/scan_short.log
	@echo "check-scan-table: the shorter list failed as it must"
