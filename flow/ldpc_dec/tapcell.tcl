# ============================================================================
# tapcell.tcl
# Channels around the engines with a repeater bay, then taps
# ============================================================================

# Rows are removed from each engine's box grown by the channel width, so the
# channels towards the column hold no cell and stay plain routing space. The
# column's own rows start at the channel's edge. A placement blockage over
# the same box keeps global placement out of the channels too, where the
# legaliser would find no row to put a cell on.
#
# The channels between the north and south engines keep a bay of rows along
# their centre line for the port repeaters, with a keep-out band of at least
# the macro halo to each engine edge. The bay has a blockage of its own, so
# that only the repeaters stand there: port_registers.tcl fixes them on its
# free sites, and the legaliser puts every other cell in the column.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set channel [expr {round($::env(LDPC_CHANNEL) * $dbu)}]
set halo    [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set core    [$block getCoreArea]

proc cut_rows_in {block x0 y0 x1 y1 keep_y0 keep_y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    if {[$box yMin] >= $keep_y0 && [$box yMax] <= $keep_y1} continue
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

# ============================================================================
# Repeater bay
# ============================================================================

# Both side channels lie between the same heights. The bay takes the whole
# rows that keep the halo to both engines.
set south   [[$block findInst u_engine_1] getBBox]
set north   [[$block findInst u_engine_0] getBBox]
set bay_y0  [expr {[$south yMax] + $halo}]
set bay_y1  [expr {[$north yMin] - $halo}]
set keep_y0 $bay_y1
set keep_y1 $bay_y0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $bay_y0 && [$box yMax] <= $bay_y1} {
    set keep_y0 [expr {min($keep_y0, [$box yMin])}]
    set keep_y1 [expr {max($keep_y1, [$box yMax])}]
  }
}
if {$keep_y1 - $keep_y0 < 4 * [[[lindex [$block getRows] 0] getSite] getHeight]} {
  error "tapcell.tcl: the channel holds fewer than four rows of repeater bay"
}

# ============================================================================
# Channels
# ============================================================================

foreach inst [$block getInsts] {
  if {![string match u_engine_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $channel, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $channel, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $channel, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $channel, [$core yMax])}]
  cut_rows_in $block $x0 $y0 $x1 $y1 $keep_y0 $keep_y1

  # the blockage stops at the bay, which gets one of its own per side
  if {[$box yMin] >= $keep_y1} {
    set y0 [expr {max($y0, $keep_y1)}]
  } else {
    set y1 [expr {min($y1, $keep_y0)}]
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ============================================================================
# Decoded-data channel
# ============================================================================

# The channel between the decoded-data SRAMs loses its rows and gets a
# blockage, as the engine channels do. Placed open, it drew the retirement
# registers, the load-bus register and the channel buffer's read tail to
# about half its area, beside both SRAMs' pins, and global routing
# overflowed over the SRAMs on either side of it.
set decoded {}
foreach inst [$block getInsts] {
  if {[string match u_retirement* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend decoded [$inst getBBox]
  }
}
if {[llength $decoded] != 2} {
  error "tapcell.tcl: expected 2 decoded-data SRAMs, found [llength $decoded]"
}
lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $decoded] west_sram east_sram
set x0 [$west_sram xMax]
set x1 [$east_sram xMin]
set y0 [$west_sram yMin]
set y1 [$west_sram yMax]
cut_rows_in $block $x0 $y0 $x1 $y1 $y1 $y0
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
utl::info FLW 942 [format "Decoded-data channel: no rows from %.2f to %.2f um, %.2f to %.2f um high." \
  [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# The bay's blockages go in after the taps, which then stand in its rows too.
set column_x0 [expr {[$north xMax] + $channel}]
set column_x1 [expr {[[[$block findInst u_engine_2] getBBox] xMin] - $channel}]
odb::dbBlockage_create $block [$core xMin] $keep_y0 $column_x0 $keep_y1
odb::dbBlockage_create $block $column_x1 $keep_y0 [$core xMax] $keep_y1
utl::info FLW 940 [format "Repeater bay: rows from %.2f to %.2f um in both side channels." \
  [expr {double($keep_y0) / $dbu}] [expr {double($keep_y1) / $dbu}]]

# ============================================================================
# Band density
# ============================================================================

# The middle tier's two logic bands, the port band west of the decoded-data
# pair and the band between the pair and the tier's third SRAM, drew the
# cells that the pair's channel could not take. Their density passed the
# global route and failed the detailed one: 8,183 violations after six
# passes in M2 to M5, 40% of them in these bands (run R21). Soft blockage
# stripes over a quarter of each band keep the global placer's cells off a
# quarter of the band, so that its density there stays at three quarters
# of the placement density; the wires cross the stripes freely. They are
# soft because hard ones over the taps fail the legaliser's row check
# (DPL-0004 on 468 taps and end caps in a trial). fill.tcl takes them out
# again ahead of the filler cells.
set column_x0 [expr {[$north xMax] + $channel}]
set third ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match u_engine_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$west_sram yMin] && [$box xMin] > [$east_sram xMax]} {
    set third $box
  }
}
if {$third eq ""} {
  error "tapcell.tcl: no third SRAM beside the decoded-data pair"
}
set stripe_width [expr {round(1.08 * $dbu)}]
set stripe_pitch [expr {4 * $stripe_width}]
set stripes 0
foreach {band_x0 band_x1} [list $column_x0 [$west_sram xMin] [$east_sram xMax] [$third xMin]] {
  for {set x [expr {$band_x0 + $stripe_width}]} {$x + 2 * $stripe_width <= $band_x1} {incr x $stripe_pitch} {
    set stripe [odb::dbBlockage_create $block $x [$west_sram yMin] [expr {$x + $stripe_width}] [$west_sram yMax]]
    $stripe setSoft
    incr stripes
  }
}
utl::info FLW 943 "Band density: $stripes blocked stripes of [expr {double($stripe_width) / $dbu}] um\
  in the bands beside the decoded-data pair."
