# ============================================================================
# eco_5_hold.tcl
# Engine ECO round 5: hold under the margin after round 4
# ============================================================================

# The round keeps R30's wiring and reads R30's final extraction at both
# corners. R30's sign-off misses hold at FF by 0.29 ps on one endpoint,
# u_v2c_buffer.g_plane[2].u_rf.u_macro/wdata_in[3]; its setup passes by
# 0.09 ps (ld_data[181] into load_data_q[181]). Round 4 had brought every
# endpoint to +9.7 ps on its global route, and the route of its edits moved
# this one by 10 ps on the extraction. On R30's extraction 50 endpoints
# lie under the 10 ps hold margin, 6 under 5 ps.
#
# Each endpoint under the margin gets series buffers before its pin until it
# reaches the margin on the estimate, as long as its setup slack allows
# (eco_hold_stragglers). Slew and hold are repaired after, and no setup
# repair is run: the port paths have no setup to give.
source $::env(FLOW_COMMON)/eco_clock.tcl

eco_clock_fixes eco5
eco_hold_stragglers $::env(LDPC_ECO_HOLD_MARGIN) $::env(LDPC_ECO_HOLD_MARGIN)

# The buffers' nets were estimated one by one, which repair_design stops on
# (EST-0104), so the block is estimated again around the extraction.
eco_parasitics_after_edits eco5
repair_design -slew_margin $::env(LDPC_GRT_SLEW_MARGIN) -cap_margin $::env(LDPC_GRT_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(LDPC_ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(LDPC_GRT_HOLD_BUFFER_PERCENT)
report_worst_slack -max
report_worst_slack -min
eco_hold_stragglers
