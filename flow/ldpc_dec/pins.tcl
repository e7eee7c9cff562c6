# ============================================================================
# pins.tcl
# Top ports by interface and edge
# ============================================================================

# The soft-bit input and decoded output enter through the west channel
# between u_engine_0 and u_engine_1, the register port through the east
# channel between u_engine_2 and u_engine_3. The pass-through bus enters
# north and leaves south at the centre column, with the scan, clock, reset
# and test pins beside it, since only M7 crosses a partition.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set channel $::env(LDPC_CHANNEL)
set engine_width  [expr {double([[[$block findInst u_engine_0] getMaster] getWidth]) / $dbu}]
set engine_height [expr {double([[[$block findInst u_engine_0] getMaster] getHeight]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]

set channel_bottom [expr {$core_bottom + $engine_height}]
set channel_top    [expr {$channel_bottom + $channel}]
set column_left    [expr {$core_left + $engine_width + $channel}]
set column_right   [expr {$core_right - $engine_width - $channel}]

proc ports_matching {block patterns} {
  set names {}
  foreach port [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
      }
    }
  }
  return $names
}

# dec_ready is the one west input that no register meets at the mouth: it
# enables the output stage's 67 registers (dec_data, dec_valid, dec_last and
# the skid entry), so its channel path is the longest of the port. Its pin is fixed
# on M6 (12 ohm/um against 20 on M4), the channel's least resistive
# horizontal layer, on the M6 track nearest the channel's centre line,
# where the repeater bay stands.
set m6        [[ord::get_db_tech] findLayer M6]
set m6_width  [expr {double([$m6 getWidth]) / $dbu}]
set m6_grid   [$block findTrackGrid $m6]
set m6_origin [expr {double([lindex [$m6_grid getGridPatternY 0] 0]) / $dbu}]
set m6_pitch  [expr {double([lindex [$m6_grid getGridPatternY 0] 2]) / $dbu}]
set ready_y   [expr {$m6_origin + $m6_pitch * round(($channel_bottom + $channel / 2.0 - $m6_origin) / $m6_pitch)}]
place_pin -pin_name dec_ready -layer M6 -location [list [expr {2.0 * $m6_width}] $ready_y] \
  -pin_size [list [expr {4.0 * $m6_width}] $m6_width] -force_to_die_boundary

set_io_pin_constraint -region left:$channel_bottom-$channel_top \
  -pin_names [lsearch -all -inline -not -exact [ports_matching $block {sb_* dec_*}] dec_ready]
set_io_pin_constraint -region right:$channel_bottom-$channel_top \
  -pin_names [ports_matching $block {cfg_*}]
set_io_pin_constraint -region top:$column_left-$column_right \
  -pin_names [ports_matching $block {ds_in_* scan_in* clk_* rst_* scan_en test_mode}]
set_io_pin_constraint -region bottom:$column_left-$column_right \
  -pin_names [ports_matching $block {ds_out_* scan_out*}]
