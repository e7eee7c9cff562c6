# ============================================================================
# grt_resume.tcl
# Repair and write a saved global route
# ============================================================================

# Starts from a global route that the stage saved before its repair
# (GRT_RESUME_ODB, in the level's results), so that a repair step can be
# run again without routing the block globally once more. The result is
# written as the stage would write it.
source $::env(SCRIPTS_DIR)/load.tcl
set saved $::env(GRT_RESUME_ODB)
load_design $saved [string map {.odb .sdc} $saved]
if {![grt::have_routes]} {
  error "grt_resume: $saved holds no global route"
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_COMMON)/grt_repair.tcl

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
