# ============================================================================
# eco_5_views.tcl
# Top-level ECO round 5: the top on the views of the engine's last round
# ============================================================================

# The top's layout, from synthesis to its own 6_final, reads the views of
# the engine's own routed database (round 0). This round keeps that wiring,
# reads the top's final extraction at both corners and the Liberty views of
# the engine's last ECO round (ENGINE_VIEWS), the round that is signed off,
# and:
#   - stops unless the last round's abstract is the one that the top was
#     laid out on, byte for byte (LDPC_LAYOUT_VIEWS): the rounds change the
#     engine's interior, and the pins and obstructions must not move;
#   - gives dec_ready's channel wires twice the width and spacing on M4 and
#     M6 only, where the channel runs, and routes them again. On the rule
#     over M3 to M7 that the top's global route gives them
#     (flow/ldpc_dec/global_route.tcl), run R40's detailed route ended with
#     6 "Rect Only" markers on M5 at both ends of west_rep_84_1_net, where
#     the wide wire climbs from M4 to M6;
#   - repairs slew, setup and hold on the extraction. The setup repair takes
#     no buffer out: the engine's round 4 lost 101 ps in R39 where its
#     repair had taken 64 out on the estimate.
source $::env(FLOW_COMMON)/eco_clock.tcl

set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]

proc eco_same_abstract {} {
  set files [list $::env(LDPC_LAYOUT_VIEWS)/ldpc_engine.lef $::env(ENGINE_VIEWS)/ldpc_engine.lef]
  set texts {}
  foreach file $files {
    if {![file exists $file]} {
      error "ECO top5: no engine abstract at $file"
    }
    set handle [open $file]
    lappend texts [read $handle]
    close $handle
  }
  if {[lindex $texts 0] ne [lindex $texts 1]} {
    error "ECO top5: the abstract of the engine's last round differs from the one the top was laid out on ([join $files { and }]); lay the top out again"
  }
  utl::info FLW 961 "ECO top5: the last round's engine abstract is the layout's ([string length [lindex $texts 0]] bytes)."
}

# dec_ready's channel nets carry the rule ready_channel from the global
# route; they take a rule of the same width and spacing on M4 and M6 alone.
proc eco_ready_channel_rule {tag} {
  set block [ord::get_db_block]
  set old   [$block findNonDefaultRule ready_channel]
  if {$old eq "NULL"} {
    error "ECO $tag: no rule ready_channel in the database"
  }
  if {[$block findNonDefaultRule ${tag}_ready] eq "NULL"} {
    create_ndr -name ${tag}_ready -spacing {M4 *2 M6 *2} -width {M4 *2 M6 *2}
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $old} {
      assign_ndr -ndr ${tag}_ready -net [$net getName]
      lappend nets [$net getName]
    }
  }
  if {![llength $nets]} {
    error "ECO $tag: no net carries the rule ready_channel"
  }
  utl::info FLW 962 "ECO $tag: [llength $nets] dec_ready channel nets from ready_channel to ${tag}_ready (M4 and M6): $nets"
  return $nets
}

# eco_repair (flow/common/eco_clock.tcl) with the setup repair's buffer
# removal left out
proc eco_top_repair {} {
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
  report_worst_slack -max
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }

  repair_timing -hold -hold_margin $::env(LDPC_ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(LDPC_GRT_HOLD_BUFFER_PERCENT)
  report_worst_slack -max
  report_worst_slack -min
  eco_hold_stragglers
}

eco_same_abstract
report_worst_slack -max
report_worst_slack -min
set ::eco_reroute_nets [eco_ready_channel_rule top5]
eco_parasitics_after_edits top5
eco_top_repair
