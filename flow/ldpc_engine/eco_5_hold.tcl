# ============================================================================
# eco_5_hold.tcl
# Engine ECO round 5: the misses of round 4
# ============================================================================

# The round keeps round 4's wiring and reads its final extraction at both
# corners, and makes the same steps as round 4 (eco_4_hold.tcl) on what
# that extraction still misses: the marker nets of round 4's route are
# routed again, the clock misses are taken at their cause, late port
# registers are connected higher up their own gate's subtree, weak drivers
# of long wires on paths short of setup are upsized where hold allows,
# every endpoint under the hold margin gets series buffers before its pin,
# and slew, setup and hold are repaired on the extraction, with no buffer
# taken out by the setup repair (eco_repair_keep_buffers). The new cells on
# scan-chain links are then kept out of the pin edge of
# u_app_memory.g_plane[5]'s SRAM, where the routes of rounds 2 to 4 left
# all their markers (eco_scan_cells_out_of).
#
# On the line of R20 the round took every endpoint under the 10 ps hold
# margin, since the route of round 4's edits had moved one register-file
# input by 10 ps (R30 to R31); eco_hold_stragglers with the margin as its
# selection does the same here.
source $::env(FLOW_COMMON)/eco_clock.tcl
source [file join [file dirname $::env(ECO_EDITS)] eco_late.tcl]

eco_marker_nets eco5
eco_clock_fixes eco5
eco_late_port_climb eco5
eco_parasitics_after_edits eco5
eco_upsize_weak_drivers eco5 15.0 80.0 [expr {$::env(LDPC_ECO_HOLD_MARGIN) + 5.0}]
eco_hold_stragglers $::env(LDPC_ECO_HOLD_MARGIN) $::env(LDPC_ECO_HOLD_MARGIN)

# The buffers' nets were estimated one by one, which repair_design stops on
# (EST-0104), so the block is estimated again around the extraction.
eco_parasitics_after_edits eco5
eco_repair_keep_buffers
eco_scan_cells_out_of eco5 180.0 112.0 198.0 140.0
