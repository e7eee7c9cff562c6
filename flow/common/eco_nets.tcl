# ============================================================================
# eco_nets.tcl
# A net made anew under its own name, for the incremental global route
# ============================================================================

# The incremental global route of a database read from disk routes only the
# nets created in the session (flow/common/eco.tcl), so a net to be routed
# again is made anew with its pins, type and rule. Used by eco.tcl and
# tools/eco_release_pins.tcl.
set ::eco_fresh 0

# A dont_touch net or cell (the top's channel repeater chains) cannot lose a
# pin (ODB-0372), so the mark is lifted while the net is made anew and then
# put back, on the new net too.
proc renew_net {block net} {
  set name  [$net getName]
  set fresh [odb::dbNet_create $block eco_fresh_net_$::eco_fresh]
  incr ::eco_fresh
  $fresh setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $fresh setNonDefaultRule [$net getNonDefaultRule]
  }
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  set kept_insts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend kept_insts $inst
      $inst setDoNotTouch 0
    }
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  $fresh setDoNotTouch $kept_net
  foreach inst $kept_insts {
    $inst setDoNotTouch 1
  }
  return $fresh
}
