# ============================================================================
# tapcell.tcl
# Plain channels around the engines, then taps
# ============================================================================

# Rows are removed from each engine's box grown by the channel width, so the
# channels between engines and towards the column hold no cell and stay
# plain routing space. The column's own rows start at the channel's edge.
# A placement blockage over the same box keeps global placement out of the
# channels too, where the legaliser would find no row to put a cell on.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set channel [expr {round($::env(LDPC_CHANNEL) * $dbu)}]
set core    [$block getCoreArea]

proc cut_rows_in {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set site    [$row getSite]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set count   [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row

    set west_count [expr {($x0 - $origin_x) / $spacing}]
    if {$west_count > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_count $spacing
    }
    set east_start [expr {$origin_x + (($x1 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set east_count [expr {($origin_x + $count * $spacing - $east_start) / $spacing}]
    if {$east_count > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $origin_y $orient HORIZONTAL $east_count $spacing
    }
  }
}

foreach inst [$block getInsts] {
  if {![string match u_engine_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $channel, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $channel, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $channel, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $channel, [$core yMax])}]
  cut_rows_in $block $x0 $y0 $x1 $y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
