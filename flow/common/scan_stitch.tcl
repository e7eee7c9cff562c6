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

# ============================================================================
# Flops by clock
# ============================================================================

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan_stitch: no clock found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# ============================================================================
# Chains
# ============================================================================

set row_pitch [expr {10.8 * $dbu}]
set report {}
dict for {clock range} $::env(LDPC_CHAINS) {
  lassign $range first last
  set count [expr {$last - $first + 1}]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }

  # serpentine order over bands of 10.8 um
  set ordered {}
  foreach entry [dict get $flops $clock] {
    lassign $entry inst x y
    set band [expr {int($y / $row_pitch)}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $inst]
  }
  set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $ordered]] {lindex $entry 2}]

  set total  [llength $ordered]
  set length [expr {($total + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set port   [expr {$first + $chain}]
    set stages [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {![llength $stages]} {
      error "scan_stitch: chain $port on $clock is empty"
    }
    set previous [net_of $block [$block findBTerm "scan_in\[$port\]"] scan_in_$port]
    foreach inst $stages {
      [$inst findITerm SI] connect $previous
      set previous [net_of $block [$inst findITerm QN] [$inst getName]_qn]
    }
    drive_port $block "scan_out\[$port\]" $previous
    lappend report "$port $clock [llength $stages] [[lindex $stages 0] getName] [[lindex $stages end] getName]"
  }
  utl::info FLW 902 "Scan stitch: $total flops on $clock in $count chains of at most $length."
}

set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
