# Equivalence proofs of the 1 GHz grade

.PHONY: g1-equiv g1-equiv-place

# Prove the grade's routed netlist, with its scan chains, equal to release
# 1.1's RTL
g1-equiv: g1-final
	EQUIV_RTL=$(ECO_SRC)/rtl bash tools/eqcheck/run.sh $(G1_PNR)/final.v $(G1_DIR)/synth \
		$(G1_DIR)/equiv $(EQUIV_THREADS)

# Prove the grade's placed netlist equal to release 1.1's RTL
g1-equiv-place: g1-check-place
	EQUIV_RTL=$(ECO_SRC)/rtl bash tools/eqcheck/run.sh $(G1_PNR)/3_place.v $(G1_DIR)/synth \
		$(G1_PNR)/equiv $(EQUIV_THREADS)
