# ============================================================================
# eco_4_hold.tcl
# Engine ECO round 4: the misses of round 3
# ============================================================================

# The round keeps round 3's wiring and reads its final extraction at both
# corners. On R38 (round 3 on R37, the line of R34) that extraction reads:
#   setup       -21.4 ps at SS, ld_data into load_data_q, behind BUFx2 hold
#               buffers that drive the long wire to the register
#   hold        -8.9 ps at FF, load_data_q[87] and four more
#   port skew   ten port registers +41 to +84 ps from the clock's mean at
#               SS behind gates whose whole subtree is late, which the
#               clock step of rounds 2 and 3 could not move (FLW 923)
#   markers     4 on M3 against VDD at the pass limit
# R37's partial sign-off also read clock slew (78.0 ps at TT) and 17 slew
# pins; round 3 split their clock nets and repaired slew.
#
# The marker nets are routed again, the clock misses are taken at their
# cause, late port registers are connected higher up their own gate's
# subtree (flow/ldpc_engine/eco_late.tcl), weak drivers of long wires on
# paths short of setup are upsized where hold allows, every endpoint under
# the hold margin gets series buffers before its pin, and slew, setup and
# hold are repaired on the extraction, with no buffer taken out by the
# setup repair (eco_repair_keep_buffers). The new cells on scan-chain links
# are then kept out of the pin edge of u_app_memory.g_plane[5]'s SRAM, where
# the routes of rounds 2 to 4 left all their markers (eco_scan_cells_out_of).
source $::env(FLOW_COMMON)/eco_clock.tcl
source [file join [file dirname $::env(ECO_EDITS)] eco_late.tcl]

eco_marker_nets eco4
eco_clock_fixes eco4
eco_late_port_climb eco4
eco_parasitics_after_edits eco4
eco_upsize_weak_drivers eco4 15.0 80.0 [expr {$::env(LDPC_ECO_HOLD_MARGIN) + 5.0}]
eco_hold_stragglers $::env(LDPC_ECO_HOLD_MARGIN)

# The buffers' nets were estimated one by one, which repair_design stops on
# (EST-0104), so the block is estimated again around the extraction.
eco_parasitics_after_edits eco4
eco_repair_keep_buffers
eco_scan_cells_out_of eco4 180.0 112.0 198.0 140.0
