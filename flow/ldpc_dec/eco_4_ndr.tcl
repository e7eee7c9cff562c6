# ============================================================================
# eco_4_ndr.tcl
# Top-level ECO round 4: dec_ready's channel wires without the wide rule on M2
# ============================================================================

# The round keeps R32's wiring and reads R32's final extraction at both
# corners. R32's route reached its pass limit with 3 "Rect Only" markers on
# M2 at (194.75, 202.10) um, all on west_rep_84_1_net: one of the four
# dec_ready channel nets that round 2 gave twice the width and spacing on M2
# to M7 (rule top2_channel). Round 3 routed the net again, because a new or
# moved cell abuts its repeater, and the double width on M2 at the pin made
# a shape that is not a rectangle. Every net on that rule takes a rule of
# the same width and spacing on M3 to M7 only, and is routed again; M2 keeps
# the default rule, where the nets only reach their pins. No other edit and
# no repair is made.
source $::env(FLOW_COMMON)/eco_clock.tcl

set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]

proc eco_channel_rule {tag old} {
  set block [ord::get_db_block]
  set rule  [$block findNonDefaultRule $old]
  if {$rule eq "NULL"} {
    error "ECO $tag: no rule $old in the database"
  }
  if {[$block findNonDefaultRule ${tag}_channel] eq "NULL"} {
    create_ndr -name ${tag}_channel -spacing {M3:M7 *2} -width {M3:M7 *2}
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      assign_ndr -ndr ${tag}_channel -net [$net getName]
      lappend nets [$net getName]
    }
  }
  if {![llength $nets]} {
    error "ECO $tag: no net carries the rule $old"
  }
  utl::info FLW 959 "ECO $tag: [llength $nets] nets from $old to ${tag}_channel (M3 to M7): $nets"
  return $nets
}

set ::eco_reroute_nets [eco_channel_rule top4 top2_channel]
report_worst_slack -max
report_worst_slack -min
