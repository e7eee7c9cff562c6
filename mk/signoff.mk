# ============================================================================
# signoff.mk
# The sign-off run of both levels (included by the Makefile)
# ============================================================================

# make signoff rebuilds both levels to GDS and runs the sign-off command on
# each, the engine first, since the top's run reads the engine's.

SIGNOFF_CORES ?= 6

.PHONY: signoff
signoff: handoff
	signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_CORES)
	signoff run signoff/ldpc_dec.toml -j $(SIGNOFF_CORES)

