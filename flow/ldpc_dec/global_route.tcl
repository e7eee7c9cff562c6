# ============================================================================
# global_route.tcl
# Channel layers of the top's global route
# ============================================================================

# The soft-bit, decoded-output and register ports cross 300 um of channel
# between the engines in segments of 100 um. M2 (about 46 ohm/um) is taken
# out of both channels, so that those segments run on M4 and M6 (20 and
# 12 ohm/um).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set north [[$block findInst u_engine_0] getBBox]
set south [[$block findInst u_engine_1] getBBox]
set east  [[$block findInst u_engine_2] getBBox]
foreach {x0 x1} [list 0 [$north xMax] [$east xMin] [[$block getDieArea] xMax]] {
  set_global_routing_region_adjustment \
    [list [expr {double($x0) / $dbu}] [expr {double([$south yMax]) / $dbu}] \
          [expr {double($x1) / $dbu}] [expr {double([$north yMin]) / $dbu}]] \
    -layer M2 -adjustment 1.0
}

# The flow's 30 congestion iterations (flow/common/route.mk) left R36 with
# 62 overflows and the load port's nets detoured round the centre column's
# SRAMs, setup -456.3 ps before repair: each iteration routes again, by
# cost alone, the nets that cross an overflowing gcell. With four
# iterations and the router's resistance-aware mode, trial T37 read 279
# overflows and -92.8 ps; with two, 557 and -41.6 ps; with ten, 158 and
# -233.8 ps. The top takes four and leaves the rest to the detailed router.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 4 -congestion_report_iter_step 2 -verbose -allow_congestion -resistance_aware"

# dec_ready is the one west input that no register meets at the channel's
# mouth (flow/ldpc_dec/pins.tcl): its repeater chain crosses the 300 um
# channel to the output stage's enables in the centre column. Its channel
# wires take twice the width and spacing on M3 to M7, which halves their
# resistance; M2, where the nets only reach their pins, keeps the default
# rule. The old layout gained 47 ps on that path from such wires (run R29),
# and the rule on M2 left "Rect Only" markers at a repeater's pin (R32).
proc ready_channel_rule {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {[$block findNonDefaultRule ready_channel] eq "NULL"} {
    create_ndr -name ready_channel -spacing {M3:M7 *2} -width {M3:M7 *2}
  }
  set net [[$block findBTerm dec_ready] getNet]
  set widened {}
  for {set step 0} {$step < 16} {incr step} {
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 20 * $dbu} {
      assign_ndr -ndr ready_channel -net [$net getName]
      lappend widened [$net getName]
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  if {![llength $widened]} {
    error "global_route.tcl: no channel wire of dec_ready found"
  }
  utl::info FLW 960 "dec_ready: [llength $widened] channel wires at twice the width and spacing on M3 to M7: $widened"
}
ready_channel_rule
