# ============================================================================
# grt_repair.tcl
# Repair on the global-route estimate
# ============================================================================
#
# The flow's own repair at global route (SKIP_INCREMENTAL_REPAIR) stays off:
# it repairs hold with the setup repair in one call, which ran for over an
# hour on the engine. Here slew, capacitance, setup and hold are repaired
# one after the other on the global-route parasitics, since the placement
# estimate missed slews of up to 1 ns on long scan links (run R15). Each
# step routes its changed nets again.

# The incremental route may leave a few overflows to the detailed router.
proc reroute_changed {} {
  global_route -start_incremental
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# The stage report takes its slack from this repair's last estimate, since
# a later session can't estimate from the saved guides (GRT-0008).
set estimate_file $::env(REPORTS_DIR)/ldpc_grt_estimate.txt
file delete $estimate_file

# The global route before repair is kept, so that a repair can be run
# again without routing the block again.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_unrepaired.sdc

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew capacitance fanout net} -digits 1
report_check_types -max_slew -max_capacitance -violators

# slew and capacitance
repair_design -slew_margin $::env(LDPC_GRT_SLEW_MARGIN) -cap_margin $::env(LDPC_GRT_CAP_MARGIN)
reroute_changed

# setup
repair_timing -setup -setup_margin $::env(LDPC_GRT_SETUP_MARGIN) -repair_tns $::env(LDPC_GRT_TNS_PERCENT) \
  -skip_last_gasp
reroute_changed

# hold, within a buffer budget
if {$::env(LDPC_GRT_REPAIR_HOLD)} {
  repair_timing -hold -hold_margin $::env(LDPC_GRT_HOLD_MARGIN) \
    -max_buffer_percent $::env(LDPC_GRT_HOLD_BUFFER_PERCENT)
  reroute_changed
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# global-route estimate after repair
set channel [open $estimate_file w]
puts $channel "parasitics         global-route estimate after repair"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $channel [format "setup WNS %-8s %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $channel [format "setup TNS %-8s %.1f ps" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
puts $channel [format "hold WNS           %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
