# Equivalence proofs of the 4-lane derivative

.PHONY: lanes4-equiv lanes4-equiv-place

# Prove the routed netlist, with its scan chains, equal to the derivative's
# RTL, then show that the proof fails against release 1.5's 8-lane RTL with
# a difference (exit 1), not a rejected job or no answer
lanes4-equiv: lanes4-final
	EQUIV_RTL=$(L4_SRC)/rtl EQUIV_LIBERTY="$(LP_EQUIV_LIBERTY)" bash tools/eqcheck/run.sh $(L4_PNR)/final.v \
		$(L4_DIR)/synth $(L4_DIR)/equiv $(EQUIV_THREADS)
	@echo "lanes4-equiv: proving the same netlist against release 1.5's RTL, which must fail"
	@if EQUIV_RTL=$(LP_SRC)/rtl EQUIV_LIBERTY="$(LP_EQUIV_LIBERTY)" bash tools/eqcheck/run.sh $(L4_PNR)/final.v \
		$(L4_DIR)/synth $(L4_DIR)/equiv-1.5 $(EQUIV_THREADS) > $(L4_DIR)/equiv-1.5.log 2>&1; then \
		echo "lanes4-equiv: release 1.5's RTL passed"; exit 1; fi
	@grep -m 1 'equiv: FAIL (eqcheck exit 1)' $(L4_DIR)/equiv-1.5.log || \
		{ echo "lanes4-equiv: no verdict, see $(L4_DIR)/equiv-1.5.log"; exit 1; }
	@echo "lanes4-equiv: release 1.5's RTL failed as it must"

# Prove the placed netlist, with its scan chains, equal to the derivative's
# RTL
lanes4-equiv-place: lanes4-check-place
	EQUIV_RTL=$(L4_SRC)/rtl EQUIV_LIBERTY="$(LP_EQUIV_LIBERTY)" bash tools/eqcheck/run.sh $(L4_PNR)/3_place.v \
		$(L4_DIR)/synth $(L4_PNR)/equiv $(EQUIV_THREADS)
