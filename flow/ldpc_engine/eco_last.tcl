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
