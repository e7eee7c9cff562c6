# ============================================================================
# eco.tcl
# Engine ECO edits on the routed database
# ============================================================================

# A timing ECO on the final extraction that the round has read: slew and
# capacitance first (long scan links and wide fan-outs), then setup, then
# hold with the stage margin. An RTL change comes as a patch in eco/ and its
# cones are copied in here instead.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold  -hold_margin 10
