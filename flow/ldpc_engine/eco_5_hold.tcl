# ============================================================================
# eco_5_hold.tcl
# Engine ECO round 5: the last misses of round 4, with few edits
# ============================================================================

# The round keeps round 4's wiring and reads its final extraction at both
# corners. On R42 (round 4 on R38) that extraction reads:
#   setup       -54.7, -17.1 and -4.1 ps at SS at load_data_q[199], [83]
#               and [191]: ld_data's BUFx2 and BUFx3 hold buffers drive the
#               95 um wire to the register (183 ps on [199])
#   hold        -30.9, -22.5 and -19.7 ps at FF at the SI pins of three
#               g_lane app_new registers, whose clock leaf round 4 split
#               (eco4_leaf_twin_2) and whose routed leaf came out later than
#               its estimate; -2.5 ps at load_data_q[131]; 41 endpoints
#               under 5 ps
#   markers     2, on M3 against VDD beside u_app_memory.g_plane[5]
# and a partial sign-off run on it reads clock slew 127.6 ps at TT on
# u_app_memory.low_word[424] (8 register pins over 60 ps), port skew
# 65.2 ps at low_word[40] (2 of 472 over 50 ps), and 50 slew pins at SS.
# Every round so far has routed again between 1,100 and 1,500 nets: those
# that its edits touch and those of every cell abutting a new or moved one.
# Each time the load port's long wires and the rails' M3 pads gave new
# misses. This round therefore makes only the edits that those misses ask
# for: the marker nets are routed again; each clock gate that drives a
# register with too slow a clock edge is sized up (eco_gate_upsize), and a
# port register still beyond the port-skew window is connected higher up
# its gate's subtree; slew and setup are repaired on the extraction, with no
# buffer taken out; every endpoint under 5 ps of hold gets series buffers
# before its pin up to 8 ps, as long as its setup stays above the round's
# floor; and the new cells on scan-chain links are kept out of the SRAM's
# pin edge. The clock step, which split the leaf behind the hold misses, and
# the repair of hold to the whole margin, which the rounds before made, are
# left out. The round's route takes its own markers up again
# (eco_marker_retry, Makefile).
source $::env(FLOW_COMMON)/eco_clock.tcl
source [file join [file dirname $::env(ECO_EDITS)] eco_late.tcl]
source [file join [file dirname $::env(ECO_EDITS)] eco_last.tcl]

eco_marker_nets eco5
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
eco_gate_upsize eco5
eco_late_port_climb eco5
eco_parasitics_after_edits eco5
eco_setup_keep_buffers
eco_hold_stragglers 8.0 5.0
eco_scan_cells_out_of eco5 180.0 112.0 198.0 140.0
# The legalisation moves the repair's new buffers, and their nets read again
# from placement lost 19 ps of setup in two tries of this round (+6.9 ps to
# -12.8 ps): setup and hold are repaired once more on the legal placement.
eco_setup_keep_buffers
eco_hold_stragglers 8.0 5.0
