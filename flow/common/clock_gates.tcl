# ============================================================================
# clock_gates.tcl
# Clock gates cloned by fanout and location
# ============================================================================
#
# Synthesis gives one gate to each enable, so one gate can clock registers
# of all 64 lanes. Its tree then starts at one point and reaches across the
# block, so its latency differs from the free-running tree's by up to
# 128 ps at FF and its leaf wires break the clock slew limit (run R15). Each
# gate with more than LDPC_GATE_FANOUT registers is cloned, its registers
# are split into clusters by location, and each clone is placed at the
# centre of its cluster, ahead of the tree builder.

# Registers and latches of a net, as {iterm x y}
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# Lloyd's k-means on the sink locations, seeded along the longer side
proc cluster_sinks {sinks count} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set seed [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $seed 1 2]
  }

  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance -1
      set k 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lset members $best [linsert [lindex $members $best] end $sink]
    }
    set moved 0
    set next {}
    foreach group $members centre $centres {
      if {![llength $group]} {
        lappend next $centre
        continue
      }
      set sx 0
      set sy 0
      foreach sink $group {
        incr sx [lindex $sink 1]
        incr sy [lindex $sink 2]
      }
      set centre_new [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      if {$centre_new ne $centre} {
        set moved 1
      }
      lappend next $centre_new
    }
    set centres $next
    if {!$moved} break
  }
  return [list $centres $members]
}

proc clone_clock_gates {fanout} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set cloned 0
  set clones 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks [gate_sinks $net]
    set count [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    if {$count < 2} continue

    lassign [cluster_sinks $sinks $count] centres members
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    # The first cluster stays on the gate itself, which moves to its centre.
    set index 0
    foreach group $members centre $centres {
      if {![llength $group]} continue
      lassign $centre cx cy
      if {$index == 0} {
        $gate setLocation $cx $cy
        $gate setPlacementStatus PLACED
        incr index
        continue
      }
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
      $clone_net setSigType CLOCK
      foreach {pin input} $inputs {
        [$clone findITerm $pin] connect $input
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr clones
      incr index
    }
    incr cloned
  }
  utl::info FLW 912 "Clock gates: $cloned of [llength $gates] gates over $fanout registers cloned into $clones more."
}

# The tree builder gives the root nets of every tree a double-spacing rule,
# and each cloned gate starts a tree of its own: R18's tree had 730 such
# nets against R13's 229, and its global route left 3 to 5 overflows after
# 60 iterations where R13's converged in 13. A gated branch serves at most
# LDPC_GATE_FANOUT registers beside its gate, so only the trunk from the
# clock ports to the gates keeps the rule: the nets reached from a clock
# port through buffers and inverters, never through a clock gate.
proc trunk_only_ndr {} {
  set block [ord::get_db_block]
  set trunk [dict create]
  set nets {}
  foreach clock [sta::all_clocks] {
    foreach source [$clock sources] {
      set bterm [$block findBTerm [sta::get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "clock_gates: no clock port net found for the trunk"
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $trunk [$net getName]]} continue
    dict set trunk [$net getName] 1
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set kept 0
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[dict exists $trunk [$net getName]]} {
      incr kept
    } else {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 913 "Clock rules: $kept trunk nets keep the double-spacing rule, $cleared gated nets lose it."
}
