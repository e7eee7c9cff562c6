# ============================================================================
# grt_resume.tcl
# Global-route stage resumed from its saved route
# ============================================================================

# The stage's own steps after the route, on 5_1_grt-failed.odb, which the
# flow writes when the route ends with overflow: the repair hook, then the
# database that the detailed route reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt-failed.odb 4_cts.sdc
if {![grt::have_routes]} {
  error "grt_resume: 5_1_grt-failed.odb holds no global route"
}
source $::env(FLOW_COMMON)/grt_repair.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
