# ============================================================================
# eco_1_timing.tcl
# Top-level ECO round 1: clocks and timing on the routed database
# ============================================================================

# The round keeps the routed wiring (flow/common/eco.tcl with ECO_SPEF) and
# reads the final extraction at both corners. The top repairs no hold on its
# global-route estimate (run R21), so hold is repaired here. Slow clock nets
# are split and port registers brought in to their clock's mean first: T24's
# tree left clk_core's late port registers up to +74.2 ps from the mean at
# SS on the placement estimate (limit 50 ps). An RTL change comes as a patch
# in eco/ and its cones are copied in here instead.
source $::env(FLOW_COMMON)/eco_clock.tcl
eco_clock_fixes top1
eco_repair
