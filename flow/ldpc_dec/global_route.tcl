# ============================================================================
# global_route.tcl
# Channel layers of the top's global route
# ============================================================================

# The soft-bit, decoded-output and register ports cross 300 um of channel
# between the engines in segments of 100 um. M2 (about 46 ohm/um) is taken
# out of both channels, so that those segments run on M4 and M6 (20 and
# 12 ohm/um).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set north [[$block findInst u_engine_0] getBBox]
set south [[$block findInst u_engine_1] getBBox]
set east  [[$block findInst u_engine_2] getBBox]
foreach {x0 x1} [list 0 [$north xMax] [$east xMin] [[$block getDieArea] xMax]] {
  set_global_routing_region_adjustment \
    [list [expr {double($x0) / $dbu}] [expr {double([$south yMax]) / $dbu}] \
          [expr {double($x1) / $dbu}] [expr {double([$north yMin]) / $dbu}]] \
    -layer M2 -adjustment 1.0
}
