# ============================================================================
# eco_1_timing.tcl
# Top-level ECO round 1: timing on the routed database
# ============================================================================

# A timing ECO: setup first, then hold with the stage margin, on the
# final extraction that the round has read. An RTL change comes as a
# patch in eco/ and its cones are copied in here instead.
repair_timing -setup -setup_margin 0
repair_timing -hold  -hold_margin 10
