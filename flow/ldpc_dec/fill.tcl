# ============================================================================
# fill.tcl
# Repeater bay opened to filler cells
# ============================================================================

# The bay's free sites are blocked from placement on, so that only the port
# repeaters stand there (port_registers.tcl), and the bands beside the
# decoded-data pair have density stripes (tapcell.tcl). Both are taken out
# here, so that filler cells close their rows as every other row.
set block  [ord::get_db_block]
set south  [[$block findInst u_engine_1] getBBox]
set north  [[$block findInst u_engine_0] getBBox]
set dbu    [$block getDbUnitsPerMicron]
set opened 0
set stripes 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] >= [$south yMax] && [$box yMax] <= [$north yMin]} {
    odb::dbBlockage_destroy $blockage
    incr opened
  } elseif {[$box getDX] <= round(1.08 * $dbu)} {
    # a density stripe of the middle tier's bands (tapcell.tcl)
    odb::dbBlockage_destroy $blockage
    incr stripes
  }
}
# An ECO round starts from the final database of the flow or of the round
# before, whose fill stage has taken both out already (R27's route stopped
# here on the first error below).
set eco_round [file exists $::env(RESULTS_DIR)/0_eco_start.odb]
if {$eco_round && !$opened && !$stripes} {
  utl::info FLW 942 "Repeater bay: opened already in the database that this ECO round started from."
} else {
  if {!$opened} {
    error "fill.tcl: no blockage found in the repeater bay"
  }
  if {!$stripes} {
    error "fill.tcl: no density stripe found beside the decoded-data pair"
  }
  utl::info FLW 941 "Repeater bay: $opened blockages and $stripes density stripes taken out ahead of the filler cells."
}
