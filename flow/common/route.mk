# ============================================================================
# route.mk
# Settings from the clock tree on
# ============================================================================

# Typical views for the hand-off, beside the slow and fast ones
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TYPICAL_BLOCK_LIBS)

# Layer RC of the estimates, in every stage from the clock tree on
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/layer_rc.tcl

# Global route: no timing repair on its estimate. On the engine the hold
# repair there ran for over an hour (3,145 endpoints); hold is repaired
# after the tree and by the ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
