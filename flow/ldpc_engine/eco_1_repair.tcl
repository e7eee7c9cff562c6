# ============================================================================
# eco_1_repair.tcl
# Engine ECO round 1: clock wires, scan-port buffers, slew, setup and hold
# ============================================================================

# Run R20's sign-off traced its clock and electrical misses to the routing
# of the tree: its clock nets could use M4, which has 3.5 times the fitted
# resistance of M5, and most lay there. clknet_5_25__leaf_clk_core_regs, a
# BUFx16f driving eleven leaf buffers over 73 um, reached them with 416 ps
# of slew at SS, so clkbuf_leaf_159 took 175 ps at FF and the load port's
# registers behind it were clocked 144 ps after the mean (port skew 143.9
# ps, hold -126.9 ps). The clock range now starts at M5 (technology
# set-up), and the round's global route puts every clock net above the
# leaves there.
#
# The router keeps the leaves, whose loads are registers, on the signal
# layers. R20 had 50 registers over the 60 ps clock slew limit at TT, all
# on gated leaves of the edge_bits and app_bits captures that span 59 to 66
# um (slowest register 61 to 78 ps at SS). Each leaf buffer whose registers
# span more than 55 um gets a twin from the same input that takes the half
# of its registers farther from it. The span is read from the placement,
# since the round makes no estimate before its edits.

set span_limit [expr {55 * [$block getDbUnitsPerMicron]}]
set split {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver ""
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]]} {
      set leaf 0
    }
    lappend loads $iterm
  }
  if {!$leaf || $driver eq "" || [llength $loads] < 4} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $span_limit} {
    lappend split [list $net $driver $loads]
  }
}
eco_begin
set renewed {}
set index 0
foreach entry $split {
  lassign $entry net driver loads
  lassign [$driver getLocation] dx dy
  # Loads by distance from the driver, the farther half to the twin
  set ranked {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set half [expr {[llength $ranked] / 2}]
  set moved [lmap item [lrange $ranked $half end] {lindex $item 1}]
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set twin   [odb::dbInst_create $block [$driver getMaster] leaf_twin_$index]
  set output [odb::dbNet_create $block leaf_twin_net_$index]
  incr index
  $output setSigType CLOCK
  $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  set input [[$driver findITerm A] getNet]
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  lappend renewed [$net getName] [$output getName] [$input getName]
}
utl::info FLW 916 "ECO repair: [llength $split] leaf clock nets over 55 um split with a twin buffer."

# R20's sign-off found 24 scan ports that meet a flop with no buffer between:
# scan stitching joins a port straight to its chain's end flop, and only the
# ports that repair happened to buffer have one. Each port without one gets
# a buffer of its own beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

  # The buffer stands beside the pin and drives the loads of an input, or
  # the pin of an output; the legaliser then finds it a site. The port's net
  # stays on the port.
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set buffer [odb::dbInst_create $block $buffer_master scan_port_buffer_$buffered]
  set side   [odb::dbNet_create $block scan_port_net_$buffered]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $side
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $side
  } else {
    # The port keeps its net, and with it the net's name: moved to the new
    # net, five ports left their old names on the flops' side, and the
    # written netlist read the buffers' inputs from the ports (R22).
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $side
    }
    [$buffer findITerm A] connect $side
    [$buffer findITerm Y] connect $net
  }
  incr buffered
}
utl::info FLW 917 "ECO repair: $buffered scan ports buffered."
eco_reroute [lsort -unique $renewed]
report_worst_slack -max
report_worst_slack -min

# Slew and capacitance (the clock-gate enables of u_check_memory among
# them), then setup, then hold, each as the global-route stage repairs them
# (grt_repair.tcl) and each followed by a legalisation and a route of what
# it changed; hold with that stage's margin and buffer budget, since the
# estimate stands in for the extraction here. The port buffers, the scan
# ports' among them, are kept out of the setup repair, whose unbuffering
# move would take them out again (a dont_touch load would stop
# repair_design, so that runs first).
proc settle {} {
  global_route -start_incremental
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

repair_design -slew_margin $::env(LDPC_GRT_SLEW_MARGIN) -cap_margin $::env(LDPC_GRT_CAP_MARGIN)
settle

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
utl::info FLW 918 "ECO repair: [llength $port_buffers] port buffers kept."

repair_timing -setup -setup_margin $::env(LDPC_GRT_SETUP_MARGIN) -repair_tns $::env(LDPC_GRT_TNS_PERCENT) \
  -skip_last_gasp
settle

# Hold repair removes no buffer, and a port whose only load is a kept
# buffer stopped it (RSZ-3009 at scan_in[2]), so the buffers are free again.
# On the global-route estimate every hold buffer routes its nets again, and
# the repair made no step in six minutes on 6,351 endpoints (as in R20's
# global-route stage, 8,347). It runs on the placement estimate instead,
# which puts the clock wires on M5 as they now lie, and the route follows.
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}
# The repair runs inside the router's incremental mode, so that the router
# learns the new nets: outside it, the legaliser's moves of the new buffers
# crashed the router's change tracking (addDirtyNet, signal 11).
estimate_parasitics -placement
global_route -start_incremental
repair_timing -hold -hold_margin $::env(LDPC_GRT_HOLD_MARGIN) \
  -max_buffer_percent $::env(LDPC_GRT_HOLD_BUFFER_PERCENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
