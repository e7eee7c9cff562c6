# ============================================================================
# eco_groute.tcl
# Global route of an ECO round that routes every net again
# ============================================================================

# Reads the routed start of the round, takes every signal wire off and
# routes the whole block globally on the flow's settings, with the clock
# range as the technology set-up gives it now. The router takes a net with
# wires as routed and only loads its old guides (a trial on R20 routed 0
# nets and estimated R20's global-route slack exactly), so the wires go
# first. The result, 5_0_eco_groute.odb, holds the new guides and no
# wires; eco.tcl makes the round's edits and repairs on it in a session of
# its own, since edits after a route in the same session left the estimate
# inconsistent (EST-0104).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_eco_start.odb 0_eco_start.sdc

set block [ord::get_db_block]
remove_fillers
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr wires
}
utl::info FLW 910 "ECO round: every signal wire taken off ($wires nets) ahead of the global route."

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_full.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

orfs_write_db $::env(RESULTS_DIR)/5_0_eco_groute.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_0_eco_groute.sdc
