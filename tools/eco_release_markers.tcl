# ============================================================================
# eco_release_markers.tcl
# Nets with markers after an ECO round's detailed route, routed again
# ============================================================================

# The detailed routes of the engine's rounds on R34's line ended at their
# pass limit with 3, 9, 4, 34 and 2 markers (R35, R37, R38, R41, R42), each
# between one signal net and a rail's via pad on M3, on nets that the next
# round would route again. Here the route's own database (5_2_route.odb,
# before the fill) keeps every other net's wiring; each signal net that the
# route's DRC report names loses its wire and is made anew under its own
# name, so that the incremental global route gives it fresh guides, and the
# result is written as the round's 5_1_grt.odb, from which the detailed
# route runs again (the round's route stage, Makefile). The round's own
# global route is kept beside it as 5_1_grt_round.odb by the Makefile.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/eco_nets.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

set report $::env(ECO_MARKER_REPORT)
if {![file exists $report]} {
  error "eco_release_markers: no DRC report at $report"
}
set handle [open $report]
set names {}
set markers 0
foreach line [split [read $handle] \n] {
  if {[regexp {^violation type:} $line]} {
    incr markers
  }
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS}} {
      lappend names $name
    }
  }
}
close $handle
set names [lsort -unique $names]
if {!$markers || ![llength $names]} {
  error "eco_release_markers: $markers markers and no signal net in $report"
}

global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_release_markers: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  renew_net $block $net
}
global_route -end_incremental -verbose
utl::info FLW 951 "ECO release: [llength $names] nets of $markers markers routed globally again: $names"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
