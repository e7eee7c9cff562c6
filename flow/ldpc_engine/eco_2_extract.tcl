# ============================================================================
# eco_2_extract.tcl
# Engine ECO round 2: the misses of round 1, on round 1's own extraction
# ============================================================================

# The round keeps round 1's wiring (flow/common/eco.tcl with ECO_SPEF) and
# reads round 1's final extraction at both corners, which is the one that
# its sign-off reads. Its edits answer the misses of R22's sign-off, round 1
# of an earlier line:
#   hold        -54.7 ps at FF on 391 endpoints (round 1 repaired hold on the
#               placement estimate, which the extraction does not bear out)
#   setup       -6.6 ps at SS on ld_data[83]
#   clock slew  70.4 ps at TT on 31 register clock pins (limit 60 ps), the
#               gated app_bits captures of u_check_memory behind leaves of
#               ten registers
#   port skew   57.6 ps at SS on 13 of 472 port registers (limit 50 ps):
#               g_lane[32] building registers 57.6 ps early, g_lane[52]
#               old_byte registers 50 to 55 ps early, two u_app_memory.block
#               registers 52.7 ps late
#   slew        7 pins up to 0.453 ns at SS: the clock-gate enables of
#               u_check_memory.g_capture and two repair buffers' inputs
# Each is taken at its cause (flow/common/eco_clock.tcl), then slew, setup and
# hold are repaired on the extraction.

source $::env(FLOW_COMMON)/eco_clock.tcl

# The detailed route of the round before can stop at its pass limit with
# markers left: round 1 on R34 (R35) ended after 18 passes with two M3
# spacing markers and one M3 short against the rails, at the east edge
# beside the load port. The signal nets that its DRC report names are
# routed again in this round. The report is the route's own, beside the
# extraction that the round reads; a round without it stops.
proc eco_marker_nets {report} {
  if {![file exists $report]} {
    error "eco_2_extract.tcl: no detailed-route DRC report at $report"
  }
  set handle [open $report]
  set nets {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
  close $handle
  set nets [lsort -unique $nets]
  utl::info FLW 944 "ECO: [llength $nets] nets with markers in [file tail $report] routed again: $nets"
  return $nets
}
set marker_report [file join [file dirname [file dirname $::env(ECO_SPEF)]] reports 5_route_drc.rpt]
lappend ::eco_reroute_nets {*}[eco_marker_nets $marker_report]

eco_clock_fixes eco2
eco_repair
