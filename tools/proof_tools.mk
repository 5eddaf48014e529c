# ---------------------------------------------------------------------------
# proof_tools.mk : tool commands of the mutant proofs
# ---------------------------------------------------------------------------

# Kept apart from tools.mk, which is an input of the synthesis key
MUTANT_PROOF = THREADS=$(THREADS) MUTANT_WALL_S=600 tools/mutant_proof.sh
