# Equivalence proofs of release 1.7

.PHONY: order-equiv order-equiv-place

# Prove the routed netlist, with its scan chains, equal to release 1.7's
# RTL, then show that the proof fails against release 1.1's RTL, which
# lacks the fix, with a difference (exit 1), not a rejected job or no answer
order-equiv: order-final
	EQUIV_RTL=$(ORDER_SRC)/rtl bash tools/eqcheck/run.sh $(ORDER_PNR)/final.v $(ORDER_DIR)/synth \
		$(ORDER_DIR)/equiv $(EQUIV_THREADS)
	@echo "order-equiv: proving the same netlist against release 1.1's RTL, which must fail"
	@if EQUIV_RTL=$(ECO_SRC)/rtl bash tools/eqcheck/run.sh $(ORDER_PNR)/final.v $(ORDER_DIR)/synth \
		$(ORDER_DIR)/equiv-1.1 $(EQUIV_THREADS) > $(ORDER_DIR)/equiv-1.1.log 2>&1; then \
		echo "order-equiv: release 1.1's RTL passed"; exit 1; fi
	@grep -m 1 'equiv: FAIL (eqcheck exit 1)' $(ORDER_DIR)/equiv-1.1.log || \
		{ echo "order-equiv: no verdict, see $(ORDER_DIR)/equiv-1.1.log"; exit 1; }
	@echo "order-equiv: release 1.1's RTL failed as it must"

# Prove the placed netlist, with its scan chains, equal to release 1.7's RTL
order-equiv-place: order-check-place
	EQUIV_RTL=$(ORDER_SRC)/rtl bash tools/eqcheck/run.sh $(ORDER_PNR)/3_place.v $(ORDER_DIR)/synth \
		$(ORDER_PNR)/equiv $(EQUIV_THREADS)
