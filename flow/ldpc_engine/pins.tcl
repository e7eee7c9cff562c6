# ============================================================================
# pins.tcl
# Engine ports on the east edge
# ============================================================================

# Every port sits on the short edge that faces the top's centre column; the
# pin placer orders them along it after the first global placement.
set ports {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  lappend ports [$port getName]
}
set_io_pin_constraint -region right:* -pin_names $ports
