# Equivalence proof of the low-power layout

.PHONY: lp-equiv

# Prove the routed netlist, with its scan chains, equal to release 1.5's
# RTL, then show that the proof fails against release 1.3's RTL
lp-equiv: lp-final
	EQUIV_RTL=$(LP_SRC)/rtl bash tools/eqcheck/run.sh $(LP_PNR)/final.v $(LP_DIR)/synth \
		$(LP_DIR)/equiv $(EQUIV_THREADS)
	@echo "lp-equiv: proving the same netlist against release 1.3's RTL, which must fail"
	@if EQUIV_RTL=$(ECO_SRC)/rtl bash tools/eqcheck/run.sh $(LP_PNR)/final.v $(LP_DIR)/synth \
		$(LP_DIR)/equiv-1.3 $(EQUIV_THREADS) > $(LP_DIR)/equiv-1.3.log 2>&1; then \
		echo "lp-equiv: release 1.3's RTL passed"; exit 1; fi
	@grep -m 1 'equiv: FAIL' $(LP_DIR)/equiv-1.3.log || \
		{ echo "lp-equiv: no verdict, see $(LP_DIR)/equiv-1.3.log"; exit 1; }
	@echo "lp-equiv: release 1.3's RTL failed as it must"
