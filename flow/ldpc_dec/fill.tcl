# ============================================================================
# fill.tcl
# Repeater bay opened to filler cells
# ============================================================================

# The bay's free sites are blocked from placement on, so that only the port
# repeaters stand there (port_registers.tcl). Its blockages are taken out
# here, so that filler cells close its rows as every other row.
set block  [ord::get_db_block]
set south  [[$block findInst u_engine_1] getBBox]
set north  [[$block findInst u_engine_0] getBBox]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] >= [$south yMax] && [$box yMax] <= [$north yMin]} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {!$opened} {
  error "fill.tcl: no blockage found in the repeater bay"
}
utl::info FLW 941 "Repeater bay: $opened blockages taken out ahead of the filler cells."
