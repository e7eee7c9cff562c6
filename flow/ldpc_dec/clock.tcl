# ============================================================================
# clock.tcl
# Top-level clock tree settings
# ============================================================================

# The tree is routed from M4 up, so its wires are estimated on M5 (about
# 19 ohm/um) rather than the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5
