# ============================================================================
# eco.tcl
# First stage of an ECO round: edits and an incremental global route
# ============================================================================

# Starts from the level's routed and filled 6_final.odb with its final
# extraction (ECO_SPEF) read for every corner, applies the level's edits
# from flow/LEVEL/eco.tcl and legalises only the new and changed cells.
# Only the nets that the edits touched lose their wires and are routed
# globally again; every other net keeps its detailed wiring, which the
# detailed router then leaves alone. The result is 5_1_grt.odb in the
# round's own results folder, from which the flow's detailed route, fill
# and final report run unchanged.
#
# Run R17 took every signal wire off and routed the whole block globally
# again: it needed all 30 congestion iterations, left 9 overflows and lost
# 530 ps of setup to detoured nets, so that round was not adopted.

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

# The pins of every signal net, to find the nets that the edits touch
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]

report_worst_slack -max
report_worst_slack -min
remove_fillers

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args
log_cmd global_route -start_incremental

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

# Touched nets: new nets, nets whose pins changed, and nets on a changed
# cell, whose pin shapes may have moved. Their wires go; the rest stay.
set touched [dict create]
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set wires 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 906 "ECO round: [dict size $touched] nets touched, wires of $wires taken off."

set start [clock seconds]
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
utl::info FLW 907 "ECO round: incremental global route in [expr {[clock seconds] - $start}] s."

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
