# ============================================================================
# scan_swap.tcl
# Swap mapped flops for their scan twins
# ============================================================================

# Synthesis maps every flop to DFFHQNx1 to x3, and SDFH of the same drive
# has the same QN. Each one is rebuilt in place with SE on scan_en; SI is
# left open until the chains are stitched after global placement.
# Synchroniser stages stay plain, so that no chain passes through them.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  if {[string match *_sync* $name]} {
    incr kept
    continue
  }
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set master   [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  $scan setOrient $orient
  $scan setLocation {*}$location
  if {$status ne "NONE"} {
    $scan setPlacementStatus $status
  }
  incr swapped
}

# The new cells need their supply pins joined as well.
global_connect

utl::info FLW 901 "Scan swap: $swapped flops to SDFH, $kept synchroniser flops kept plain."
