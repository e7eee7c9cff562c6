# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by location after global placement
# ============================================================================

# Chains hold one clock domain each and are cut from a serpentine walk over
# bands of flops, so neighbours in a chain are neighbours on the die. SDFH
# has only QN, so every stage inverts, and a shift test must allow for it.
# Chain k runs from scan_in[k] to scan_out[k], and LDPC_CHAINS gives the
# chain numbers of each clock as {clock {first last} ...}.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock of a flop: follow its CLK net back through clock gates and buffers.
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} {
      set source [$inst findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# Net on a pin or port, made when the pin is open.
proc net_of {block term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Replace the driver of an output port: walk back over buffers to the tie cell
# that drives it in the RTL and hang the load on the chain's last QN instead.
proc drive_port {block port net} {
  set load [$block findBTerm $port]
  set current [$load getNet]
  while {1} {
    set driver ""
    foreach candidate [$current getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: $port has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match TIE* $cell]} {
      break
    }
    if {![regexp {^(BUF|HB)} $cell]} {
      error "scan_stitch: $port is driven by $cell, not by a tie cell"
    }
    set load    [$inst findITerm A]
    set current [$load getNet]
  }
  $load disconnect
  $load connect $net
  if {[llength [$current getITerms]] == 1 && [llength [$current getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $current
  }
}

# Centre of a port's first pin, in database units.
proc port_location {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index of the stage nearest a point, by Manhattan distance.
proc nearest_stage {stages point} {
  lassign $point px py
  set best 0
  set best_distance -1
  set index 0
  foreach inst $stages {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Move the stage nearest scan_out to the end of the chain and the stage
# nearest scan_in to its start.
proc ends_near_ports {block stages port} {
  set last [nearest_stage $stages [port_location $block "scan_out\[$port\]"]]
  set tail [lindex $stages $last]
  set stages [lreplace $stages $last $last]
  if {[llength $stages]} {
    set first [nearest_stage $stages [port_location $block "scan_in\[$port\]"]]
    set head [lindex $stages $first]
    set stages [linsert [lreplace $stages $first $first] 0 $head]
  }
  return [linsert $stages end $tail]
}

# ============================================================================
# Flops by clock and by clock net
# ============================================================================

# A chain link between two flops of one clock net sees no skew in shift,
# so each clock domain is walked one clock net (free-running or behind one
# clock gate) at a time. Links between clock nets are then few, and only
# those need hold buffers once the tree is built.
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set clock [clock_of $clock_pin]
  if {$clock eq ""} {
    error "scan_stitch: no clock found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set net [[$clock_pin getNet] getName]
  dict set flops $clock $net 1
  lappend members($clock,$net) [list $inst $x $y]
}

# Serpentine order over bands of 10.8 um
set row_pitch [expr {10.8 * $dbu}]
proc serpentine_key {x y row_pitch} {
  set band [expr {int($y / $row_pitch)}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc serpentine {entries row_pitch} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    lappend keyed [list {*}[serpentine_key $x $y $row_pitch] $inst]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# ============================================================================
# Chains
# ============================================================================

set report {}
dict for {clock range} $::env(LDPC_CHAINS) {
  lassign $range first last
  set count [expr {$last - $first + 1}]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }

  # clock nets in the serpentine order of their centres, each walked alone
  set groups {}
  foreach net [dict keys [dict get $flops $clock]] {
    set entries $members($clock,$net)
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      lassign $entry inst x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [llength $entries]
    lappend groups [list {*}[serpentine_key [expr {$sum_x / $size}] [expr {$sum_y / $size}] $row_pitch] $entries]
  }
  set ordered {}
  foreach group [lsort -real -index 1 [lsort -integer -index 0 $groups]] {
    lappend ordered {*}[serpentine [lindex $group 2] $row_pitch]
  }

  set total  [llength $ordered]
  set length [expr {($total + $count - 1) / $count}]
  set segments {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set stages [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {![llength $stages]} {
      error "scan_stitch: chain $chain on $clock is empty"
    }
    set sum_y 0.0
    foreach inst $stages {
      set sum_y [expr {$sum_y + [lindex [$inst getLocation] 1]}]
    }
    lappend segments [list [expr {$sum_y / [llength $stages]}] $stages]
  }

  # Segments take the clock's ports in the order of their mean height and
  # of the scan_out pins, both from south to north.
  set by_height {}
  for {set port $first} {$port <= $last} {incr port} {
    lappend by_height [list $port [lindex [port_location $block "scan_out\[$port\]"] 1]]
  }
  set ports    [lmap entry [lsort -integer -index 1 $by_height] {lindex $entry 0}]
  set segments [lmap entry [lsort -real -index 0 $segments] {lindex $entry 1}]

  foreach port $ports stages $segments {
    # The chain starts on the stage nearest its scan_in port and ends on the
    # stage nearest its scan_out port; the two hops that this adds inside the
    # chain are shift paths with the whole 10 ns shift period.
    set stages [ends_near_ports $block $stages $port]
    set previous [net_of $block [$block findBTerm "scan_in\[$port\]"] scan_in_$port]
    foreach inst $stages {
      [$inst findITerm SI] connect $previous
      set previous [net_of $block [$inst findITerm QN] [$inst getName]_qn]
    }
    drive_port $block "scan_out\[$port\]" $previous
    lappend report "$port $clock [llength $stages] [[lindex $stages 0] getName] [[lindex $stages end] getName]"
  }
  utl::info FLW 902 "Scan stitch: $total flops on $clock in $count chains of at most $length, [dict size [dict get $flops $clock]] clock nets."
}

set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
