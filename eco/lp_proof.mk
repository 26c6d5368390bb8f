# Gated macro wrapper proof

LP_PROOF_DIR := $(BUILD)/lp/proof

.PHONY: lp-gate-proof

# Prove each gated wrapper of the low-power sources against the second
# change's, then break copies with the patches in tests/macro_gate. The target
# fails unless both proofs pass and every broken copy shows a counterexample.
lp-gate-proof: $(ECO2_SRC)/design.json $(LP_SRC)/design.json scripts/macro_gate_proof.py
	python3 scripts/macro_gate_proof.py --released $(ECO2_SRC) --gated $(LP_SRC) --out $(LP_PROOF_DIR)
