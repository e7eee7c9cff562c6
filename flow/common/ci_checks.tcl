# ============================================================================
# ci_checks.tcl
# Constraints, macros and supplies of a placed level
# ============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro, an unconnected supply, or an error in the stage logs. The
# committed SDC is read afresh in every mode, not the flow's written copy.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}
proc fail {what} {
  global failures
  lappend failures $what
  puts "CI FAIL: $what"
}

# ============================================================================
# Stage logs
# ============================================================================

foreach log [lsort [glob -nocomplain -directory $::env(LOG_DIR) {[0-9]_*.log}]] {
  set channel [open $log]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\[ERROR } $line] || [regexp {^\[WARNING STA-[0-9]+\].*\.sdc} $line]} {
      fail "[file tail $log]:$number: $line"
    }
  }
  close $channel
}

# ============================================================================
# Constraints in every mode
# ============================================================================

# Every object query of the SDC must find something.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

foreach mode {flow func shift} {
  set ::env(LDPC_MODE) $mode
  set unmatched {}
  if {[catch {read_sdc $::env(LDPC_SDC)} message]} {
    fail "$mode: reading the SDC failed: $message"
    continue
  }
  foreach query $unmatched {
    fail "$mode: the SDC query '$query' matches nothing"
  }
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
  # shift the gated flops would read as unclocked. The check frees test_mode
  # to see them clocked; sign-off times them with the case analysis.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }
  estimate_parasitics -placement
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    foreach line [lrange [split $report \n] 0 20] {
      fail "$mode: check_setup: $line"
    }
  }
  puts "CI: mode $mode read, [llength [all_clocks]] clocks"
}
unset ::env(LDPC_MODE)

# ============================================================================
# Macros
# ============================================================================

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED PLACED COVER}} {
    fail "macro $name is not placed ($status)"
    continue
  }
  if {[string match fake* [$master getName]]} {
    set allowed {R0 MY}
  } else {
    set allowed {R0 MX MY R180}
  }
  if {[$inst getOrient] ni $allowed} {
    fail "macro $name stands [$inst getOrient], allowed are $allowed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

sta::redirect_string_begin
set placement_errors [catch {check_placement -verbose} message]
set report [sta::redirect_string_end]
if {$placement_errors} {
  fail "check_placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "supply [$net getName]: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "CI: [llength $failures] failures"
  exit 1
}
puts "CI: constraints, macros and supplies clean"
