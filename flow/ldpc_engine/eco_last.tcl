# ============================================================================
# eco_last.tcl
# Procedures of the engine's ECO round 5
# ============================================================================

# Sourced by flow/ldpc_engine/eco_5_hold.tcl after eco_late.tcl, which
# rounds 4 and 5 share and which stays as round 4 ran.

# ----------------------------------------------------------------------------
# Slew and setup on the extraction, without taking buffers out
# ----------------------------------------------------------------------------
# The first half of eco_repair_keep_buffers (eco_late.tcl): repair_design,
# then repair_timing -setup to the round's setup margin with the port
# buffers held and no buffer removal. Hold is left to eco_hold_stragglers:
# the hold repair to the whole margin added buffers at 331 endpoints in
# round 4 (R42), and each new cell's neighbours were routed again.
proc eco_setup_keep_buffers {} {
  set block [ord::get_db_block]
  repair_design -slew_margin $::env(LDPC_GRT_SLEW_MARGIN) -cap_margin $::env(LDPC_GRT_CAP_MARGIN)
  report_worst_slack -max

  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend port_buffers $inst
      }
    }
  }
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin $::env(LDPC_ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }
  report_worst_slack -max
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Clock gates too weak for the registers that hang on them
# ----------------------------------------------------------------------------
# Round 4 (R42) connected two late port registers, u_app_memory.low_word[424]
# and [509], straight to the output of their clock gate
# u_app_memory.u_low_gate_clone9 (eco_late_port_climb), an ICGx1 that also
# drives three BUFx16f. Sign-off then read 127.6 ps of clock slew at TT on
# low_word[424] (limit 60 ps), and port skew 65.2 ps (limit 50 ps) at
# low_word[40], a port register of the same gate's subtree: the whole
# subtree is late because the gate is weak. Each clock gate that drives a
# register pin with more than LDPC_ECO_LEAF_SLEW ps at SS is sized up the
# kit's ICG ladder until that slew is met or the ladder ends. The gates'
# cells are on the flow's don't-use list, so that the repair leaves them
# alone; they are swapped here by name.
proc eco_gate_upsize {tag} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set ladder {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
  set limit $::env(LDPC_ECO_LEAF_SLEW)
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $ladder $master]
    if {$step < 0} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers [get_pins "[[$iterm getInst] getName]/CLK"]
      }
    }
    if {![llength $registers]} continue
    set worst [tcl::mathfunc::max {*}[lmap pin $registers {get_property $pin slew_max}]]
    if {$worst <= $limit} continue
    set before $worst
    set from $master
    while {$worst > $limit && $step < [llength $ladder] - 1} {
      incr step
      if {![$inst swapMaster [$db findMaster [lindex $ladder $step]]]} {
        error "ECO $tag: [$inst getName] does not take [lindex $ladder $step]"
      }
      set worst [tcl::mathfunc::max {*}[lmap pin $registers {get_property $pin slew_max}]]
    }
    incr resized
    utl::info FLW 952 "ECO $tag: [$inst getName] $from to [lindex $ladder $step]: register clock slew at SS [format %.1f $before] to [format %.1f $worst] ps ([llength $registers] registers on its output)."
  }
  utl::info FLW 953 "ECO $tag: $resized clock gates sized up."
  report_worst_slack -max
  report_worst_slack -min
}
