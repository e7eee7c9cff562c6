# ============================================================================
# eco.tcl
# First stage of an ECO round: edits and a global route of what they touch
# ============================================================================

# Starts from the routed and filled 6_final.odb of the level's flow or of
# the round before, applies the round's edits (ECO_EDITS, a script of the
# level) and legalises only the new and changed cells. The nets that the
# edits touched are routed globally again; every other net keeps its guides.
# The result is 5_1_grt.odb in the round's own results folder, from which
# the flow's detailed route, fill and final report run unchanged.
#
# Timing during the edits comes from one of two sources:
#   ECO_SPEF           the final extraction, read for every corner; the
#                      round then keeps the detailed wiring of every
#                      untouched net
#   ECO_GLOBAL_ROUTE   the round's own global route of the whole block
#                      (eco_groute.tcl, on the flow's settings and the clock
#                      range as it is now), estimated with the layer RC in
#                      use; the round has taken every signal wire off, and
#                      the detailed router routes all nets again within the
#                      new guides
#
# A round that keeps the wiring routes only the touched nets in detail. On
# R20 its detailed route stopped three times on pins without an access
# point (DRT-1231), at scan-enable pins that the round had not touched.
# The round's own global route starts from the routed placement, whose
# route converged without overflow (R20); run R17, whose placement's route
# had overflowed, lost 530 ps to detoured nets that way.
#
# The edits make their changes to the database between eco_begin and
# eco_reroute, which routes the named nets and, with the round's own route,
# makes the round's first estimate.

# The round's folder holds links to the start's database and SDC; with a
# global route of its own, eco_groute.tcl has written 5_0_eco_groute.odb
# there. No estimate is made before the edits in that case: one made
# before them left repair_design with an inconsistent estimate (EST-0104).
source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_estimated [expr {[info exists ::env(ECO_GLOBAL_ROUTE)] && $::env(ECO_GLOBAL_ROUTE)}]
set reroute_all $::eco_estimated
if {$::eco_estimated} {
  load_design 5_0_eco_groute.odb 5_0_eco_groute.sdc
  if {![grt::have_routes]} {
    error "eco.tcl: 5_0_eco_groute.odb holds no global route"
  }
} else {
  load_design 0_eco_start.odb 0_eco_start.sdc
}
# Each of the flow's stage scripts sets the don't-use list itself, and
# load_design does not. Without it, round 2 of the engine (R24) repaired a
# broadcast net's slew with an HB1xp67_ASAP7_75t_SL delay cell (wire36023,
# 218 ps at SS into 32.7 fF), which cost 74 ps of setup on 40 endpoints.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
# A round that repairs after its edits estimates the nets that they changed
# (eco_parasitics_after_edits in eco_clock.tcl).
if {!$::eco_estimated} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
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

# The clock layers as the technology set-up gives them now; a database
# routed under an older range keeps its routes unless the edits name them.
# No pin access here: R20's round spent 14 minutes on it, and the detailed
# router computes its own.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The incremental route of a database read from disk routes only the nets
# created in the session: a net that loses its wire, has a pin taken off
# and put back, or has its driver moved keeps its old guides ("rerouting 0
# nets" in trials on R20, and grt::add_net_to_route changed nothing). Each
# net to be routed again is therefore made anew under its own name, with
# its pins, type and rule. R20's first ECO round had left the changed nets
# of its hold buffers on their old guides.
source $::env(FLOW_COMMON)/eco_nets.tcl

# Edits of the database itself go between eco_begin and eco_reroute: the
# router's change tracking is live only inside its incremental mode, and
# took a crash on a pin taken off outside it (addDirtyNet, signal 11, after
# a global route of the whole block in the session).
proc eco_begin {} {
  global_route -start_incremental
}

# Routes the named nets globally again, ends the edits, and estimates the
# timing anew
set ::eco_rerouted [dict create]
proc eco_reroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # After a global route in the session the router tracks the edits
    # itself, and a net made anew leaves the estimate inconsistent
    # (EST-0104).
    if {!$::eco_estimated} {
      renew_net $block $net
    }
    dict set ::eco_rerouted $name 1
  }
  global_route -end_incremental -verbose
  if {$::eco_estimated} {
    estimate_parasitics -global_routing
  }
  utl::info FLW 909 "ECO round: [llength $names] nets routed globally again."
}

source $::env(ECO_EDITS)

# Unchanged cells stay where they are; only new and resized ones move.
global_route -start_incremental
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
source $::env(FLOW_COMMON)/supplies.tcl
utl::info FLW 905 "ECO round: [llength $changed] cells added or changed."
report_worst_slack -max
report_worst_slack -min

# Touched nets: new nets, nets whose pins changed, and nets on a changed
# cell, whose pin shapes may have moved.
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
# Nets whose rule the edits changed (::eco_reroute_nets)
if {[info exists ::eco_reroute_nets]} {
  foreach name $::eco_reroute_nets {
    dict set touched $name 1
  }
}

# Where the round keeps the wiring, a cell that abuts a new or moved one in
# its row may lose its pins' access points to it: R20's round stopped in
# the detailed route on DRT-1231 at the scan-enable pin of an untouched
# flop beside a new hold buffer. The nets of every such neighbour are
# routed again too.
if {!$reroute_all} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    if {![dict exists $by_row [$box yMin]]} continue
    foreach entry [dict get $by_row [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other eq $inst || $x1 < [$box xMin] - $site || $x0 > [$box xMax] + $site} continue
      dict set neighbours [$other getName] 1
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  utl::info FLW 908 "ECO round: [dict size $neighbours] cells abut a new or moved cell; their nets are routed again."
}

set start [clock seconds]
set wires 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  if {!$::eco_estimated} {
    renew_net $block $net
  }
}
utl::info FLW 906 "ECO round: [dict size $touched] nets touched, wires of $wires taken off."
log_cmd global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
utl::info FLW 907 "ECO round: incremental global route in [expr {[clock seconds] - $start}] s."

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
