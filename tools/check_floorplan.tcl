# ============================================================================
# check_floorplan.tcl
# Placed level against its floorplan and scan targets
# ============================================================================
#
# Run in OpenROAD with the level's flow settings in the environment
# (make check-engine, make check-top): ODB_FILE is the placed database, or
# the final one (make check-engine-final, check-top-final), and CHECK_LEVEL
# is ldpc_engine or ldpc_dec. Exits 1 on any miss.

source $::env(PROJECT_DIR)/build/tech/tech.tcl
read_db $::env(ODB_FILE)

proc double {value} {
  return [expr {double($value)}]
}

set level  $::env(CHECK_LEVEL)
set block  [ord::get_db_block]
set dbu    [double [$block getDbUnitsPerMicron]]
set misses 0
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}
proc result {ok what} {
  global misses
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "MISS  $what"
    incr misses
  }
}

# ============================================================================
# Targets
# ============================================================================

# aspect is width over height of the core; utilization counts cells, taps and
# macros over the core, with its tolerance in points.
array set target {
  ldpc_engine,aspect       1.5
  ldpc_engine,utilization  52.0
  ldpc_engine,util_margin  2.0
  ldpc_dec,aspect          2.0
  aspect_margin            0.03
  channel_max              10.0
  chain_max                400
  slvt_max                 35.0
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Outline and utilization
# ============================================================================

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $target($level,aspect)) <= $target(aspect_margin)}] \
  [format "core %.2f x %.2f um, aspect %.3f (target %.1f)" $core_width $core_height $aspect $target($level,aspect)]

# Fill and decap cells of a routed database are not counted.
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set used [expr {$used + [double [$box getDX]] * [$box getDY] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
if {[info exists target($level,utilization)]} {
  result [expr {abs($utilization - $target($level,utilization)) <= $target($level,util_margin)}] \
    [format "utilization %.1f%% (target %.0f%% +- %.0f)" $utilization $target($level,utilization) $target($level,util_margin)]
} else {
  puts [format "INFO  utilization %.1f%%" $utilization]
}

# ============================================================================
# Macros: orientation, placement and keep-outs
# ============================================================================

set halo_x [expr {$::env(MACRO_ROWS_HALO_X) * $dbu}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) * $dbu}]
set bad_orient {}
set unplaced   {}
set outside    {}
foreach inst $macros {
  set name [$inst getName]
  if {[string match fake* [[$inst getMaster] getName]]} {
    set allowed {R0 MY}
  } else {
    set allowed {R0 MX MY R180}
  }
  if {[$inst getOrient] ni $allowed} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend unplaced $name
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
}
result [expr {![llength $bad_orient]}] "SRAM macros R0 or MY only, blocks mirrored at most [join $bad_orient {, }]"
result [expr {![llength $unplaced]}] "macros fixed by the floorplan [join $unplaced {, }]"
result [expr {![llength $outside]}] "macros inside the core [join $outside {, }]"

# A cell whose box reaches into a macro's keep-out breaks it.
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
result [expr {![llength $intruders]}] \
  "keep-outs of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um free of cells [join [lrange $intruders 0 4] {, }]"

# ============================================================================
# Pin sides
# ============================================================================

# Edge of a port and the position of its pin's centre along that edge.
proc edge_of {port} {
  global die
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} { return [list west $y] }
      if {[$box xMax] >= [$die xMax]} { return [list east $y] }
      if {[$box yMax] >= [$die yMax]} { return [list north $x] }
      if {[$box yMin] <= [$die yMin]} { return [list south $x] }
    }
  }
  return {none 0}
}

set rules {}
if {$level eq "ldpc_engine"} {
  lappend rules {* east {}}
} else {
  array unset engine
  foreach index {0 1 2 3} {
    set box [[$block findInst u_engine_$index] getBBox]
    set engine($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set west_channel [list [lindex $engine(1) 3] [lindex $engine(0) 1]]
  set east_channel [list [lindex $engine(3) 3] [lindex $engine(2) 1]]
  set column       [list [lindex $engine(0) 2] [lindex $engine(2) 0]]
  lappend rules [list sb_*     west  $west_channel]
  lappend rules [list dec_*    west  $west_channel]
  lappend rules [list cfg_*    east  $east_channel]
  lappend rules [list ds_in_*  north $column]
  lappend rules [list ds_out_* south $column]
}
foreach rule $rules {
  lassign $rule pattern side span
  set wrong {}
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$port getName]]} continue
    incr count
    lassign [edge_of $port] edge position
    if {$edge ne $side || ([llength $span] && ($position < [lindex $span 0] || $position > [lindex $span 1]))} {
      lappend wrong "[$port getName] $edge"
    }
  }
  set where [expr {[llength $span] ? [format " between %.1f and %.1f um" [um [lindex $span 0]] [um [lindex $span 1]]] : ""}]
  result [expr {$count && ![llength $wrong]}] "$count ports $pattern on the $side edge$where [join [lrange $wrong 0 4] {, }]"
}

# ============================================================================
# Channels at the top
# ============================================================================

if {$level eq "ldpc_dec"} {
  set gaps [list \
    "engines 0 and 1" [um [expr {[lindex $engine(0) 1] - [lindex $engine(1) 3]}]] \
    "engines 2 and 3" [um [expr {[lindex $engine(2) 1] - [lindex $engine(3) 3]}]]]
  # Channel to the column: from each engine's port edge to the nearest row.
  foreach {index side} {0 east 1 east 2 west 3 west} {
    lassign $engine($index) x0 y0 x1 y1
    set nearest ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set gap [expr {$side eq "east" ? [$box xMin] - $x1 : $x0 - [$box xMax]}]
      if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
        set nearest $gap
      }
    }
    lappend gaps "engine $index to the column" [expr {$nearest eq "" ? 1e9 : [um $nearest]}]
  }
  foreach {name gap} $gaps {
    result [expr {$gap > 0 && $gap <= $target(channel_max)}] [format "channel between %s %.2f um (at most %.0f)" $name $gap $target(channel_max)]
  }
}

# ============================================================================
# Routing layers
# ============================================================================

set limit_top $::tech(max_routing,$level)
result [expr {$::env(MIN_ROUTING_LAYER) eq $::tech(min_routing) && $::env(MAX_ROUTING_LAYER) eq $limit_top}] \
  "flow routes $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) (limit M2-$limit_top)"

set technology [[ord::get_db] getTech]
set top_number [[$technology findLayer $limit_top] getRoutingLevel]
set high_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        lappend high_pins [$port getName]
      }
    }
  }
}
result [expr {![llength $high_pins]}] "signal pins at or below $limit_top [join [lrange $high_pins 0 4] {, }]"

# ============================================================================
# SLVT share
# ============================================================================

set logic 0
set slvt  0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} continue
  incr logic
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, $logic)}]
result [expr {$share <= $target(slvt_max)}] \
  [format "SLVT cells %d of %d, %.1f%% (at most %.0f%%)" $slvt $logic $share $target(slvt_max)]

# ============================================================================
# Scan chains
# ============================================================================

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# The flop whose SI hangs on a net, through buffers that repair added. At
# the top a stage's QN can reach the next SI behind a dozen wire repeaters.
proc next_stage {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

set chains 0
set longest 0
set stitched 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} continue
  set net [$port getNet]
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    set next [next_stage $net]
    if {$next eq "" || [dict exists $seen $next]} {
      break
    }
    dict set seen $next 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length} {
    incr chains
    incr stitched $length
    set longest [expr {max($longest, $length)}]
  }
}
if {$chains} {
  result [expr {$longest <= $target(chain_max)}] "$chains chains, longest $longest flops (at most $target(chain_max))"
  result [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"
} else {
  puts "INFO  no chains stitched yet ($scan_flops scan flops)"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
