# ============================================================================
# global_route.tcl
# Global route stage without the flow's unguarded incremental route
# ============================================================================

# The flow's own stage runs an incremental route for power recovery after
# the route, without -allow_congestion, so a route that leaves a few
# overflows for the detailed router stops there (run R18, GRT-0116). This
# stage is the same sequence without that step; power recovery is off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

source_step_tcl POST GLOBAL_ROUTE
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
