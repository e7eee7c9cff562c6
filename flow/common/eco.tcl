# ============================================================================
# eco.tcl
# First stage of an ECO round: edits and a fresh global route
# ============================================================================

# Starts from the level's routed and filled 6_final.odb with its final
# extraction (ECO_SPEF) read for every corner, applies the level's
# edits from flow/LEVEL/eco.tcl, legalises only the new and changed cells,
# takes every signal wire off and routes the whole block globally again.
# The result is 5_1_grt.odb in the round's own results folder, from which
# the flow's detailed route, fill and final report run unchanged.
#
# The global route starts afresh. An incremental one (global_route
# -start_incremental and -end_incremental over the touched nets) on the
# engine's 1,776 new cells was still in maze routing after 50 minutes (run
# R15). The whole one took about 25 minutes, needed all 30 congestion
# iterations and left 9 overflows; the engine routed from it lost 530 ps of
# setup to detoured nets (run R17), so that round was not adopted.

# The round's folder holds links to the start's database and SDC.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_eco_start.odb 0_eco_start.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

report_worst_slack -max
report_worst_slack -min
remove_fillers
source $::env(BLOCK_DIR)/eco.tcl

# Unchanged cells stay where they are; only new and resized ones move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
utl::info FLW 905 "ECO round: [llength $changed] cells added or changed."

# Every signal wire goes; supply nets keep their grid.
set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 906 "ECO round: wires of $wires nets taken off."

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args
# A few overflows are left to the detailed router, as the log says how many.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion \
  {*}$::env(GLOBAL_ROUTE_ARGS)

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
