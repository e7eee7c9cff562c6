# ============================================================================
# port_registers.tcl
# Side-channel port registers and repeater chains
# ============================================================================

# The soft-bit, decoded-output and register ports cross 300 um of channel
# between the engines. Their registers stand at the channel mouth in line
# with their pins, the port buffer stands at the pin, and a chain of
# repeaters in the channel's bay joins the two. Global placement leaves some
# registers deeper in the column and inserts repeaters that only the mouth
# can hold, so those repeaters are removed first. The chain's cells are put
# on free sites of the bay and fixed, and the chain nets are kept from later
# repair. The scan chains are stitched afterwards.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set step  [expr {round(1.5 * $dbu)}]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Cells from an input pin forward, or from an output pin back, up to the
# register, in order from the pin. Going back from an output, a buffer or
# inverter with up to two other loads is passed too, so that registers that
# drive their port from QN through an inverter (sb_ready, dec_status) still
# come to the mouth.
proc port_cells {port} {
  set found {}
  set net [$port getNet]
  set direction [$port getIoType]
  for {set depth 0} {$depth < 16 && $net ni {"" NULL}} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[is_buffer $inst] && [llength [$net getITerms]] <= ($direction eq "OUTPUT" ? 4 : 2)} {
        lappend found $inst
        foreach other [$inst getITerms] {
          if {[$other getSigType] ni {POWER GROUND} && [$other getIoType] ne [$iterm getIoType]} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return $found
}

# ============================================================================
# Channels
# ============================================================================

# Each side channel: its ports, the x of its pins and of its mouth, and the
# direction from the pins into the column.
set north_west [[$block findInst u_engine_0] getBBox]
set north_east [[$block findInst u_engine_2] getBBox]
set south_west [[$block findInst u_engine_1] getBBox]
set channel    [expr {round($::env(LDPC_CHANNEL) * $dbu)}]
set channels [list \
  west {^(sb|dec)_} [$core xMin] [expr {[$north_west xMax] + $channel}]  1 \
  east {^cfg_}      [$core xMax] [expr {[$north_east xMin] - $channel}] -1]

# Where a cell that global placement left in a channel goes: the column's
# rows at the channel's height, whose east end stops at the halo of the
# middle tier's single SRAM.
set landing(west) [expr {[lindex $channels 3] + round(0.5 * $dbu)}]
set column_end [lindex $channels 3]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$south_west yMax] || [$box yMax] > [$north_west yMin]} continue
  if {[$box xMin] >= [lindex $channels 3] && [$box xMax] <= [lindex $channels 8]} {
    set column_end [expr {max($column_end, [$box xMax])}]
  }
}
set landing(east) [expr {$column_end - round(0.5 * $dbu)}]

# The bay's rows: those that reach into the channel between the two engines
# of a side, with the sites that their taps take.
set bay_rows {}
set ::bay_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [[[$block findInst u_engine_1] getBBox] yMax] && [$box yMax] <= [$north_west yMin]} {
    lappend ::bay_spans [list [$box yMin] [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getSpacing] [$row getOrient]]
    set ::bay_used([$box yMin]) {}
    if {[$box xMin] < [$north_west xMax]} {
      lappend bay_rows [$box yMin]
    }
  }
}
set bay_rows [lsort -integer -unique $bay_rows]
if {[llength $bay_rows] < 4} {
  error "port_registers.tcl: no repeater bay between the engines (tapcell.tcl)"
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[info exists ::bay_used([$box yMin])]} {
    lappend ::bay_used([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Fix a cell on the first free site of a bay row from x on, searching in
# the given direction. Where a macro's halo cuts the row (the SRAM at the
# east mouth), the search starts at the next part of the row.
proc place_in_bay {inst y x direction} {
  set width [[$inst getMaster] getWidth]
  set found ""
  foreach entry $::bay_spans {
    lassign $entry row_y row_x0 row_x1
    if {$row_y != $y} continue
    if {$x >= $row_x0 && $x < $row_x1} {
      set found $entry
      break
    }
    if {$direction > 0 && $row_x0 > $x && ($found eq "" || $row_x0 < [lindex $found 1])} {
      set found $entry
    }
    if {$direction < 0 && $row_x1 <= $x && ($found eq "" || $row_x1 > [lindex $found 2])} {
      set found $entry
    }
  }
  if {$found eq ""} {
    error "port_registers.tcl: no bay row at $y for [$inst getName]"
  }
  lassign $found row_y row_x0 row_x1 origin spacing orient
  set x [expr {min(max($x, $row_x0), $row_x1 - $width)}]
  set x [expr {$origin + (($x - $origin + ($direction > 0 ? $spacing - 1 : 0)) / $spacing) * $spacing}]
  while {1} {
    if {$x < $row_x0 || $x + $width > $row_x1} {
      error "port_registers.tcl: bay row at $y is full near [$inst getName]"
    }
    set clash 0
    foreach span $::bay_used($y) {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        set clash 1
        break
      }
    }
    if {!$clash} break
    set x [expr {$x + $direction * $spacing}]
  }
  lappend ::bay_used($y) [list $x [expr {$x + $width}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Repeaters
# ============================================================================

# Repeaters stand at the pin, at a third and two thirds of the channel and at
# the mouth, about 100 um apart. A strong buffer drives each segment; the
# buffer at an output pin drives only the pin.
set repeater_master   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set output_pin_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set stations          {0.0 0.333 0.667 1.0}
set end_master        [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc end_buffer {block master name x y input} {
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  incr ::end_buffers
  return $output
}
set ::end_buffers 0

# repeaters that global placement left behind the port buffers
set removed {}
foreach {side pattern pin_x mouth_x direction} $channels {
  foreach port [$block getBTerms] {
    if {![regexp $pattern [$port getName]] || [$port getNet] eq "NULL"} continue
    foreach inst [lrange [port_cells $port] 1 end] {
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend removed [$inst getName]
      }
    }
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}

# Each chain takes one bay row, and the ports of a side take the rows in
# turn, so every station is a short stack of repeaters growing into the
# channel from its point.
proc station_x {pin_x mouth_x direction fraction width} {
  set length [expr {abs($mouth_x - $pin_x)}]
  set x [expr {$pin_x + $direction * round($fraction * $length)}]
  if {$fraction == 0.0} {
    return [list [expr {$x + $direction * 1000 - ($direction < 0 ? $width : 0)}] $direction]
  }
  return [list [expr {$x - $direction * 1000 - ($direction > 0 ? $width : 0)}] [expr {-$direction}]]
}

set chained 0
set moved   0
set count   0
foreach {side pattern pin_x mouth_x direction} $channels {
  set ports {}
  foreach port [$block getBTerms] {
    if {![regexp $pattern [$port getName]] || [$port getNet] eq "NULL"} continue
    set box [$port getBBox]
    lappend ports [list [expr {([$box yMin] + [$box yMax]) / 2}] $port]
  }
  set ports [lsort -integer -index 0 $ports]

  set index 0
  foreach entry $ports {
    lassign $entry pin_y port
    set row [lindex $bay_rows [expr {$index % [llength $bay_rows]}]]
    incr index

    # register and the cells behind the port buffer to the mouth, in line
    # with the pin
    set cells [port_cells $port]
    set x $landing($side)
    foreach inst [lrange $cells 1 end] {
      if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} continue
      $inst setLocation [expr {$direction > 0 ? $x : $x - [[$inst getMaster] getWidth]}] $pin_y
      set x [expr {$x + $direction * $step}]
      incr moved
    }

    # port buffer to the pin, and the net on its far side split at the
    # stations
    set port_buffer [lindex $cells 0]
    if {$port_buffer eq "" || ![is_buffer $port_buffer]} {
      utl::warn FLW 921 "Port [$port getName] has no port buffer; no repeater chain."
      continue
    }
    if {[$port getIoType] eq "INPUT"} {
      $port_buffer swapMaster $repeater_master
      set far [[$port_buffer findITerm Y] getNet]
      set order [lrange $stations 1 end]
    } else {
      $port_buffer swapMaster $output_pin_master
      set far [[$port_buffer findITerm A] getNet]
      set order [lreverse [lrange $stations 1 end]]
    }
    set width [[$port_buffer getMaster] getWidth]
    place_in_bay $port_buffer $row {*}[station_x $pin_x $mouth_x $direction 0.0 $width]

    # The chain runs from the net's driver to its loads: for an input from
    # the pin to the mouth, for an output from the mouth to the pin. An
    # output's other loads stay in the column on the driver's side.
    set loads [list [$port_buffer findITerm A]]
    if {[$port getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$far getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
    set net $far
    set kept [list $far [$port getNet]]
    set fixed [list $port_buffer]

    # A chain end that fans out in the column gets a plain buffer at the
    # mouth, so that repair can buffer the fan-out without touching the
    # fixed chain (a dont_touch load stops repair_design).
    set landing_x [expr {$direction > 0 ? $landing($side) : $landing($side) - [$end_master getWidth]}]
    if {[$port getIoType] eq "OUTPUT" && [llength [$far getITerms]] > 2} {
      set net [end_buffer $block $end_master ${side}_head_[expr {$index - 1}] $landing_x $pin_y $far]
      lappend kept $net
    }
    set width [$repeater_master getWidth]
    foreach fraction $order {
      set name   [format "%s_rep_%d_%d" $side [expr {$index - 1}] [expr {round($fraction * 3)}]]
      set inst   [odb::dbInst_create $block $repeater_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      place_in_bay $inst $row {*}[station_x $pin_x $mouth_x $direction $fraction $width]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      lappend kept $output
      lappend fixed $inst
      set net $output
      incr count
    }
    if {[llength $loads] > 1} {
      set net [end_buffer $block $end_master ${side}_tail_[expr {$index - 1}] $landing_x $pin_y $net]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    # chain nets kept
    foreach kept_net $kept {
      if {[llength [$kept_net getITerms]] + [llength [$kept_net getBTerms]] == 2} {
        $kept_net setDoNotTouch 1
      }
    }
    foreach inst $fixed {
      $inst setDoNotTouch 1
    }
    incr chained
  }
}
utl::info FLW 920 "Port registers: [llength $removed] repeaters removed, $moved cells moved to the channel mouths, $count repeaters in $chained port chains, $::end_buffers end buffers."

# ============================================================================
# Channel cells
# ============================================================================

# Global placement leaves some cells in the channels or over the engines,
# where only the bay's repeaters may stand. They go to the nearest row end
# of the column at their height, so that no later repair hangs buffers on
# wires out there.
set column_x0 [lindex $channels 3]
set column_x1 [lindex $channels 8]
proc column_end {block y x0 x1} {
  set found $x1
  set best  $x0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y || [$box yMax] <= $y || [$box xMin] < $x0 || [$box xMax] > $x1} continue
    set best [expr {max($best, [$box xMax])}]
    set found ""
  }
  return [expr {$found eq "" ? $best : $x1}]
}
set cleared 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
  if {[$box xMin] < $column_x0} {
    $inst setLocation [expr {$column_x0 + round(0.5 * $dbu)}] $y
  } elseif {[$box xMax] > $column_x1} {
    set end [column_end $block $y $column_x0 $column_x1]
    $inst setLocation [expr {$end - round(0.5 * $dbu) - [$box getDX]}] $y
  } else {
    continue
  }
  incr cleared
}
utl::info FLW 923 "Channel cells: $cleared cells moved from the channels to the column."

# ============================================================================
# Register port reset
# ============================================================================

# The register port's reset synchroniser joins the port's registers. Beside
# its reset pin it stood 150 um from every other clk_cfg register, and its
# leaf of the tree gave a 152 ps clock slew (run R16).
set sum_x 0
set sum_y 0
set registers 0
foreach port [$block getBTerms] {
  if {![string match cfg_* [$port getName]] || [$port getNet] eq "NULL"} continue
  foreach inst [port_cells $port] {
    if {[is_register $inst]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr registers
    }
  }
}
set synchroniser 0
if {$registers} {
  foreach inst [$block getInsts] {
    if {![string match u_cfg_reset_sync/* [$inst getName]]} continue
    $inst setLocation [expr {$sum_x / $registers + $synchroniser * $step}] [expr {$sum_y / $registers}]
    incr synchroniser
  }
}
utl::info FLW 922 "Register port reset: $synchroniser cells of u_cfg_reset_sync moved beside $registers port registers."

# ============================================================================
# Bay blockage
# ============================================================================

# The legaliser and check_placement count a fixed cell under a blockage as
# out of its row, so the bay's blockage is cut back to the sites that the
# chains and taps leave free. Those stay blocked, and no other cell can be
# legalised into the bay, where it would spread the clock tree's sinks.
set bay_y0 [lindex $bay_rows 0]
set bay_y1 [lindex $bay_rows end]
set bay_sides {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == $bay_y0 && [$box yMax] > $bay_y1} {
    lappend bay_sides [list [$box xMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {[llength $bay_sides] != 2} {
  error "port_registers.tcl: found [llength $bay_sides] bay blockages, expected 2 (tapcell.tcl)"
}

foreach y [array names ::bay_used] {
  set ::bay_used($y) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[info exists ::bay_used([$box yMin])]} {
    lappend ::bay_used([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gaps 0
foreach side $bay_sides {
  lassign $side side_x0 side_x1
  foreach entry $::bay_spans {
    lassign $entry row_y row_x0 row_x1 origin spacing
    set x0 [expr {max($row_x0, $side_x0)}]
    set x1 [expr {min($row_x1, $side_x1)}]
    if {$x0 >= $x1} continue
    set row_y1 [expr {$row_y + $row_height}]
    set x $x0
    foreach span [lsort -integer -index 0 $::bay_used($row_y)] {
      lassign $span used_x0 used_x1
      if {$used_x1 <= $x || $used_x0 >= $x1} continue
      if {$used_x0 > $x} {
        odb::dbBlockage_create $block $x $row_y $used_x0 $row_y1
        incr gaps
      }
      set x [expr {max($x, $used_x1)}]
    }
    if {$x < $x1} {
      odb::dbBlockage_create $block $x $row_y $x1 $row_y1
      incr gaps
    }
  }
}
utl::info FLW 924 "Bay blockage: cut back to $gaps free spans beside the chains and taps."

source $::env(FLOW_COMMON)/scan_stitch.tcl
