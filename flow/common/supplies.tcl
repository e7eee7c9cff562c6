# ============================================================================
# supplies.tcl
# Supply pins of the cells that a stage added
# ============================================================================

# Buffers and ties that placement and repair insert come without supply
# connections; every stage that adds cells ends with this.
#
# global_connect skips every instance marked dont_touch (ODB-0383). The top's
# channel repeaters and the buffers of its port chains are marked as soon as
# port_registers.tcl places them, so R19 to R23 carried 900 cells whose
# supply pins were on no net: the top's sign-off could not count their
# current in its IR check (run R23). The marks are lifted for the connection
# and put back.
set marked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "supplies.tcl: $unconnected supply pins are on no net after global_connect"
}
