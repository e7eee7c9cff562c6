# ============================================================================
# eco.tcl
# One ECO round on a routed database
# ============================================================================

# Starts from ECO_START (a routed .odb of this level) with the sign-off
# parasitics of each corner from ECO_SPEF_DIR, applies the level's edits
# from flow/LEVEL/eco.tcl and routes only what they touched. Nets whose
# pins changed lose their wires so the router takes them afresh.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_START)] [file rootname [file tail $::env(ECO_START)]].sdc
# Sign-off names its extractions by process corner.
set spef_name [dict create slow SS typical TT fast FF]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get $spef_name $corner].spef
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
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

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 905 "ECO round: [llength $changed] cells added or changed."

orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_eco.sdc
