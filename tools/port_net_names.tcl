# ============================================================================
# port_net_names.tcl
# Every port on the net that carries its name, in a final database
# ============================================================================

# R22's ECO round moved five scan_out ports onto the new nets of their
# buffers and left the old nets, with the flops' outputs, under the ports'
# names. write_verilog then wrote each buffer's input on the port itself
# (".A(scan_out[30])"), and the scan shift of the final netlist failed on
# exactly those five chains. Connectivity and wiring are right; only the
# names are swapped here, and 6_final.odb, .def and .v are written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other eq "NULL"} continue
  set own [$net getName]
  $other rename "${own}_port_name_swap"
  $net rename $name
  $other rename $own
  incr swapped
}
utl::info FLW 919 "Port net names: $swapped ports given back the net of their name."

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
