# ============================================================================
# floorplan_bad.tcl
# Engine floorplan with four planted faults
# ============================================================================

# Writes BAD_ODB from the placed engine ODB_FILE with an SRAM turned R90, a
# port moved to the north edge, a cell dropped into an SRAM keep-out and
# two of every five logic cells swapped to their SLVT twins.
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

set database [ord::get_db]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
  if {[incr index] % 5 >= 2} continue
  set twin [$database findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

write_db $::env(BAD_ODB)
