# ============================================================================
# place_repair.tcl
# Setup repair of the legalised top placement
# ============================================================================

# Synthesis sizes the west port paths without their 300 um of channel wire,
# and the ready input fans out to a hundred output registers behind it. A
# setup repair on the legal placement sizes these paths, and legalisation
# then takes only the cells that it changed. Only the west ports miss at
# this point, so the repair stays on their paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
detailed_placement
check_placement
estimate_parasitics -placement

# Bay contents
# Only the fixed chain cells and taps may stand in the side channels.
set block     [ord::get_db_block]
set channel   [expr {round($::env(LDPC_CHANNEL) * [$block getDbUnitsPerMicron])}]
set column_x0 [expr {[[[$block findInst u_engine_0] getBBox] xMax] + $channel}]
set column_x1 [expr {[[[$block findInst u_engine_2] getBBox] xMin] - $channel}]
set bay_y0    [[[$block findInst u_engine_1] getBBox] yMax]
set bay_y1    [[[$block findInst u_engine_0] getBBox] yMin]
set chain_cells 0
set bay_taps    0
set strays      {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $bay_y0 || [$box yMax] > $bay_y1} continue
  if {[$box xMin] >= $column_x0 && [$box xMax] <= $column_x1} continue
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr bay_taps
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    incr chain_cells
  } else {
    lappend strays [$inst getName]
  }
}
utl::info FLW 925 "Bay: $chain_cells chain cells, $bay_taps taps, [llength $strays] other cells."
if {[llength $strays]} {
  utl::warn FLW 926 "Cells in the side channels outside the chains: [lrange $strays 0 19]"
}

source $::env(FLOW_COMMON)/supplies.tcl
