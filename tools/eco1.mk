# Synthesis for the first engineering change

ECO1_SYNTH_THREADS ?= 4

# Synthesize an RTL folder ($(2)) into a build folder ($(1)) with options of
# the synthesis script ($(3)) and functional constraints ($(4), the release's
# unless named), again only when the tool, the script, the constraints or an
# RTL file changes
define eco1_synthesis
$(1)/inputs.sha256: FORCE | $(ECO_SRC)/design.json
	@mkdir -p $$(@D)
	@{ $$(SYNTH) --version; echo $(3) $$(SYNTH_PARAMETERS); \
		sha256sum $(2)/*.sv $(or $(4),constraints/ire_func.sdc) tools/synth.tcl; } | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/ire.v: $(1)/inputs.sha256
	@echo "synth: synthesizing $(2) into $(1)"
	@{ TMPDIR=/tmp $$(SYNTH) tools/synth.tcl $(3) -rtl $(2) $(if $(4),-sdc $(4)) $(1) $$(ECO1_SYNTH_THREADS) $$(SYNTH_PARAMETERS) 2>&1; \
		echo $$$$? > $(1)/synth.status; } | tee $(1)/synth.log
	@test "$$$$(cat $(1)/synth.status)" = 0
	@grep -h 'FLOW-040' $(1)/synth.log
	@touch $$@
endef

.PHONY: eco1-equiv

# Prove the changed layout's netlist, with its scan chains, equal to the
# patched RTL, then show that the proof fails against the released RTL
eco1-equiv: eco1
	EQUIV_RTL=$(ECO_SRC)/rtl bash tools/eqcheck/run.sh $(ECO1_DIR)/pnr/final.v $(ECO1_DIR)/synth \
		$(ECO1_DIR)/equiv $(EQUIV_THREADS)
	@echo "eco1-equiv: proving the same netlist against the released RTL, which must fail"
	@if EQUIV_RTL=rtl bash tools/eqcheck/run.sh $(ECO1_DIR)/pnr/final.v $(ECO1_DIR)/synth \
		$(ECO1_DIR)/equiv-released $(EQUIV_THREADS) > $(ECO1_DIR)/equiv-released.log 2>&1; then \
		echo "eco1-equiv: the released RTL passed"; exit 1; fi
	@grep -m 1 'equiv: FAIL' $(ECO1_DIR)/equiv-released.log || \
		{ echo "eco1-equiv: no verdict, see $(ECO1_DIR)/equiv-released.log"; exit 1; }
	@echo "eco1-equiv: the released RTL failed as it must"
