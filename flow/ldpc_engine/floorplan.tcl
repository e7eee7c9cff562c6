# ============================================================================
# floorplan.tcl
# Engine macro placement around shared pin channels
# ============================================================================
#
# The engine is drawn with its port edge east and its outer long edge north;
# the top mirrors the copies. All macro pins are on the west edge on M4, so a
# macro is turned only by MY: the west macro of a pair is MY and the east one
# R0, and both face the pin channel between them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc macros_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match $pattern [$inst getName]]} continue
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend found [list $index [$inst getName]]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc snap {value} {
  return [expr {round($value / 0.054) * 0.054}]
}

proc place_pair {west east left bottom width channel} {
  place_macro -macro_name $west -location [list $left $bottom] -orientation MY
  place_macro -macro_name $east -location [list [expr {$left + $width + $channel}] $bottom] -orientation R0
}

# ============================================================================
# SRAM row along the north edge
# ============================================================================

set app   [macros_of $block fakeram_256x128 *app_memory*]
set check [macros_of $block fakeram_256x128 *check_memory*]
if {[llength $app] != 6 || [llength $check] != 4} {
  error "floorplan: expected 6 APP and 4 check-node SRAMs, found [llength $app] and [llength $check]"
}

# Check-node pairs stand at both ends and the APP pairs between them, so the
# 768-bit APP word stays in the middle of the lane band.
set sram_width   16.72
set sram_height  84.0
set sram_channel 19.98
set sram_pairs [list \
  [lrange $check 0 1] [lrange $app 0 1] [lrange $app 2 3] [lrange $app 4 5] [lrange $check 2 3]]
# place_macro puts a macro on a row boundary, so the row's top edge comes
# to within one row (0.27 um) of the core edge.
set sram_bottom [expr {$core_bottom + floor(($core_top - $sram_height - $core_bottom) / 0.27) * 0.27}]
set left $core_left
foreach pair $sram_pairs {
  place_pair {*}$pair $left $sram_bottom $sram_width $sram_channel
  set left [expr {$left + 2 * $sram_width + $sram_channel}]
}

# The strip east of the row is left to the port registers.
set port_strip [expr {$core_right - $left}]
if {$port_strip < 10.0} {
  error "floorplan: the SRAM row leaves only $port_strip um at the port edge"
}

# ============================================================================
# Register files along the south edge
# ============================================================================

# Each register file is one bit plane of all 64 lanes, so the three pairs
# spread evenly under the lane band.
set files [macros_of $block fakeregfile_64x64 *v2c_buffer*]
if {[llength $files] != 6} {
  error "floorplan: expected 6 register files, found [llength $files]"
}
set file_width   8.36
set file_channel 6.48
set pair_width   [expr {2 * $file_width + $file_channel}]
set core_width   [expr {$core_right - $core_left}]
for {set pair 0} {$pair < 3} {incr pair} {
  set centre [expr {$core_left + $core_width * (2 * $pair + 1) / 6.0}]
  set left   [snap [expr {$centre - $pair_width / 2}]]
  place_pair [lindex $files [expr {2 * $pair}]] [lindex $files [expr {2 * $pair + 1}]] \
    $left $core_bottom $file_width $file_channel
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
