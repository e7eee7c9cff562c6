# ============================================================================
# floorplan_bad.tcl
# Engine floorplan with three planted faults
# ============================================================================

# Writes BAD_ODB from the placed engine ODB_FILE with an SRAM turned R90, a
# port moved to the north edge and a cell dropped into an SRAM keep-out.
# tools/check_floorplan.tcl must reject it: make check-floorplan-case.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set sram $inst
    break
  }
}
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM

set die  [$block getDieArea]
set port [$block findBTerm job_start]
foreach pin [$port getBPins] {
  set box   [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 100}] [expr {$x + 100}] [$die yMax]
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [[$block findInst [$sram getName]] getBBox]
    $inst setLocation [expr {[$box xMax] + 10}] [$box yMin]
    break
  }
}

write_db $::env(BAD_ODB)
