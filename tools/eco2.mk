# Equivalence proofs of the second engineering change

.PHONY: eco2-equiv

# Prove the changed layout's netlist, with its scan chains, equal to the
# patched RTL, then show that the proof fails against release 1.3's RTL
eco2-equiv: eco2-layout
	EQUIV_RTL=$(ECO2_SRC)/rtl EQUIV_NAMES=flow/eco2_registers.txt bash tools/eqcheck/run.sh $(ECO2_PNR)/final.v $(ECO2_DIR)/synth \
		$(ECO2_DIR)/equiv $(EQUIV_THREADS)
	@echo "eco2-equiv: proving the same netlist against release 1.3's RTL, which must fail"
	@if EQUIV_RTL=$(ECO_SRC)/rtl EQUIV_NAMES=flow/eco2_registers.txt bash tools/eqcheck/run.sh $(ECO2_PNR)/final.v $(ECO2_DIR)/synth \
		$(ECO2_DIR)/equiv-released $(EQUIV_THREADS) > $(ECO2_DIR)/equiv-released.log 2>&1; then \
		echo "eco2-equiv: release 1.3's RTL passed"; exit 1; fi
	@grep -m 1 'equiv: FAIL' $(ECO2_DIR)/equiv-released.log || \
		{ echo "eco2-equiv: no verdict, see $(ECO2_DIR)/equiv-released.log"; exit 1; }
	@echo "eco2-equiv: release 1.3's RTL failed as it must"
