# ============================================================================
# views.tcl
# Abstract and one-corner Liberty of a hardened level
# ============================================================================

# One corner a session: with both corners loaded every view would get the
# slow corner's clock-to-output, which hides hold misses at the level above.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set design $::env(DESIGN_NAME)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# No port drivers and no derates in the views (see the SDC).
set ::env(LDPC_SDC_VIEWS) 1
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(LDPC_SDC)
source $::env(LAYER_PARASITICS_FILE)

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# The model would otherwise carry the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
utl::info FLW 903 "Views of $design from $stage at $corner written to $::env(VIEW_DIR)."
