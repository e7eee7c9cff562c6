# ============================================================================
# floorplan.tcl
# Engine partitions and the centre column of the top
# ============================================================================
#
# Two engines stand on the west (u_engine_0 north, u_engine_1 south) and two
# on the east (u_engine_2 north, u_engine_3 south). Each copy is mirrored so
# that its port edge faces the centre column and its SRAM row lies on the
# outer long edge. The column between them holds the nine 256x256 SRAMs in
# three tiers, the top's logic and the pass-through bus.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set channel $::env(LDPC_CHANNEL)
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ============================================================================
# Engines
# ============================================================================

set engine [$block findInst u_engine_0]
set engine_width  [expr {double([[$engine getMaster] getWidth]) / $dbu}]
set engine_height [expr {double([[$engine getMaster] getHeight]) / $dbu}]
if {abs(($core_top - $core_bottom) - (2 * $engine_height + $channel)) > 0.01} {
  error "floorplan: core height does not hold two engines and one channel"
}

# The engine's height is a whole number of rows, so the north copies sit on
# a row boundary and flush with the core edge.
place_macro -macro_name u_engine_0 -orientation R0 \
  -location [list $core_left [expr {$core_top - $engine_height}]]
place_macro -macro_name u_engine_1 -orientation MX \
  -location [list $core_left $core_bottom]
place_macro -macro_name u_engine_2 -orientation MY \
  -location [list [expr {$core_right - $engine_width}] [expr {$core_top - $engine_height}]]
place_macro -macro_name u_engine_3 -orientation R180 \
  -location [list [expr {$core_right - $engine_width}] $core_bottom]

# ============================================================================
# Centre column
# ============================================================================

set column_left  [expr {$core_left + $engine_width + $channel}]
set column_right [expr {$core_right - $engine_width - $channel}]

proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    if {![string match $pattern [$inst getName]]} continue
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend found [list $index [$inst getName]]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set buffer  [macros_of $block *channel_buffer*]
set decoded [macros_of $block *retirement*]
if {[llength $buffer] != 7 || [llength $decoded] != 2} {
  error "floorplan: expected 7 channel and 2 decoded-data SRAMs, found [llength $buffer] and [llength $decoded]"
}

# Each tier is a facing pair on the column's west side and a third SRAM on
# its east side facing the logic band between them. The channel buffer
# fills the north and south tiers, next to the engines' load ports, and its
# seventh SRAM stands in the middle tier beside the decoded data, which
# collect the unload ports of all four engines.
set sram_width   33.25
set sram_height  84.0
set pair_channel 12.96
proc on_row {core_bottom y} {
  return [expr {$core_bottom + floor(($y - $core_bottom) / 0.27) * 0.27}]
}

# The middle tier faces the mouth of the west channel, where the soft-bit
# and decoded-output ports leave the channel's repeater bay.
# Its pair stands back from the column edge by a band of rows, so that the
# port registers sit at the mouth rather than behind an SRAM.
set port_band 30.0

# The decoded-data pair's channel holds no cells (tapcell.tcl), so both
# SRAMs' buses leave it through its two mouths. It is twice the width of
# the others for those 1,024 wires. At the common width (trial T22) the
# global route still had 679 congested cells after 25 of its 30 iterations,
# in the band east of the pair; R21's at twice the width had none.
set decoded_channel [expr {2 * $pair_channel}]
set tiers [list \
  [list [on_row $core_bottom [expr {$core_top - $sram_height}]] 0.0 $pair_channel {*}[lrange $buffer 0 2]] \
  [list [on_row $core_bottom [expr {($core_top + $core_bottom - $sram_height) / 2}]] $port_band $decoded_channel {*}$decoded [lindex $buffer 6]] \
  [list $core_bottom 0.0 $pair_channel {*}[lrange $buffer 3 5]]]
foreach tier $tiers {
  lassign $tier bottom shift gap west east single
  set pair_left [expr {$column_left + $shift}]
  place_macro -macro_name $west -orientation MY -location [list $pair_left $bottom]
  place_macro -macro_name $east -orientation R0 \
    -location [list [expr {$pair_left + $sram_width + $gap}] $bottom]
  place_macro -macro_name $single -orientation R0 \
    -location [list [expr {$column_right - $sram_width}] $bottom]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
