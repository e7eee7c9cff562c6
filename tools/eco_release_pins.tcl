# ============================================================================
# eco_release_pins.tcl
# Nets of the cells that a detailed route could not reach, routed again
# ============================================================================

# An ECO round that keeps the wiring can stop in the detailed route on
# DRT-1231 (a pin without an access point) at a cell that the round did not
# touch (three stops on R20's rounds, at scan-enable pins). Each net of such
# a cell loses its wire and is made anew under its own name, so that the
# incremental global route gives it fresh guides; the detailed route then
# runs again (the round's route stage, Makefile). The cells are named in
# ECO_RELEASE_FILE, one a line as the router printed them; the global
# route is read from and written to the round's 5_1_grt.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/eco_nets.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

set file [open $::env(ECO_RELEASE_FILE)]
set cells [lsort -unique [split [string trim [read $file]] "\n"]]
close $file
set names {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_release_pins: no cell $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend names [$net getName]
  }
}
set names [lsort -unique $names]
if {![llength $names]} {
  error "eco_release_pins: no signal net on $cells"
}

global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  renew_net $block $net
}
global_route -end_incremental -verbose
utl::info FLW 927 "ECO release: [llength $names] nets of [llength $cells] cells routed globally again."

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
