# ============================================================================
# eco_4_hold.tcl
# Engine ECO round 4: hold after round 3
# ============================================================================

# The round keeps R28's wiring and reads R28's final extraction at both
# corners. R28's sign-off passes setup and misses hold at FF on 4 endpoints
# by up to 8.3 ps:
#   load_data_q[223], [131]   +110 and +88 ps of setup at SS; round 3 and
#                             its setup repair took buffers off their paths
#                             on an estimate of the merged nets that read
#                             their hold as met
#   u_v2c_buffer.g_plane[4].u_rf.u_macro/wdata_in[43] and g_plane[3]
#                             register-file inputs; round 3 and this
#                             round's first try read them as mended by
#                             loading their drivers' nets (see
#                             eco_hold_stragglers)
# Every endpoint under the hold margin on the extraction gets series buffers
# before its pin first, and slew and hold are repaired after. Setup passes
# at sign-off (+3.7 ps), and the round runs no setup repair: in round 3 its
# unbuffering took the hold buffers off load_data_q[223] and [131].
source $::env(FLOW_COMMON)/eco_clock.tcl

eco_clock_fixes eco4
eco_hold_stragglers $::env(LDPC_ECO_HOLD_MARGIN)

# The buffers' nets were estimated one by one, which repair_design stops on
# (EST-0104), so the block is estimated again around the extraction.
eco_parasitics_after_edits eco4
repair_design -slew_margin $::env(LDPC_GRT_SLEW_MARGIN) -cap_margin $::env(LDPC_GRT_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(LDPC_ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(LDPC_GRT_HOLD_BUFFER_PERCENT)
report_worst_slack -max
report_worst_slack -min
eco_hold_stragglers
