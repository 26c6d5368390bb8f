# Equivalence proof of the low-power layout

.PHONY: lp-equiv

# The RVT views, which the layout's recovery swaps cells to and synthesis
# does not read
LP_EQUIV_LIBERTY := $(foreach kind,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
	OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz, \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind))

# Prove the routed netlist, with its scan chains, equal to release 1.5's
# RTL, then show that the proof fails against release 1.3's RTL with a
# difference (exit 1), not a rejected job or no answer
lp-equiv: lp-final
	EQUIV_RTL=$(LP_SRC)/rtl EQUIV_LIBERTY="$(LP_EQUIV_LIBERTY)" bash tools/eqcheck/run.sh $(LP_PNR)/final.v $(LP_DIR)/synth \
		$(LP_DIR)/equiv $(EQUIV_THREADS)
	@echo "lp-equiv: proving the same netlist against release 1.3's RTL, which must fail"
	@if EQUIV_RTL=$(ECO_SRC)/rtl EQUIV_LIBERTY="$(LP_EQUIV_LIBERTY)" bash tools/eqcheck/run.sh $(LP_PNR)/final.v $(LP_DIR)/synth \
		$(LP_DIR)/equiv-1.3 $(EQUIV_THREADS) > $(LP_DIR)/equiv-1.3.log 2>&1; then \
		echo "lp-equiv: release 1.3's RTL passed"; exit 1; fi
	@grep -m 1 'equiv: FAIL (eqcheck exit 1)' $(LP_DIR)/equiv-1.3.log || \
		{ echo "lp-equiv: no verdict, see $(LP_DIR)/equiv-1.3.log"; exit 1; }
	@echo "lp-equiv: release 1.3's RTL failed as it must"
