# ============================================================================
# pdn.tcl
# Top power grid: rails, M5 to M7 straps and the M8/M9 mesh
# ============================================================================

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The column and channels get the partition's rails and M5/M6 straps. M7
# straps run over everything and land on the engines' M6 pins. The M8/M9
# mesh carries the bumps: each rail has a 1.8 um strap every 5.6 um, as
# dense as the deck's 1 um spacing between long edges allows, so a 16 um
# pad covers two or three of its own.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.131 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.0   -pitch 5.6  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.0   -pitch 5.6  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 cuts stand 34 nm apart where the deck wants 45, and
# its V8 arrays break the GDS rules: both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The 256x256 SRAMs have M4 supply stripes, joined from the M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY} \
  -cells fakeram7_256x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# Each engine's supply pins are its M6 straps, reached from the M7 straps.
define_pdn_grid -name engines -voltage_domains CORE -macro -orient {R0 MX MY R180} \
  -cells ldpc_engine -grid_over_boundary
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# ============================================================================
# M7 straps over the engines
# ============================================================================

# An engine draws 0.25 A a rail through its M6 pins, and the drop analysis
# feeds each pin's share in at its middle, so M7 straps stand over the
# engines every 1.35 um. No signal of the top routes there. A macro grid
# with straps of its own clears the core grid over its macro on every
# layer, so these straps are added in a second pass over the finished mesh.
# Each engine's offset keeps the core straps on the same pitch.
# The core grid's M7 pairs over the engines are cut out first: pdngen keeps
# the second pass clear of existing shapes by more than its own spacing, so
# beside each pair it left one strap of each rail out (trial T35).
set block [ord::get_db_block]
set engine_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_engine"} {
    lappend engine_boxes [$inst getBBox]
  }
}
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set cut_wires 0
set cut_vias  0
set changed 1
while {$changed} {
  set changed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        foreach engine $engine_boxes {
          if {[$box xMax] <= [$engine xMin] || [$box xMin] >= [$engine xMax]} continue
          if {[$box yMax] <= [$engine yMin] || [$box yMin] >= [$engine yMax]} continue
          if {[$box isVia]} {
            if {"M7" ni [via_layers $box]} continue
            if {[$box xMin] < [$engine xMin] || [$box xMax] > [$engine xMax]} continue
            if {[$box yMin] < [$engine yMin] || [$box yMax] > [$engine yMax]} continue
            odb::dbSBox_destroy $box
            incr cut_vias
            break
          }
          if {[[$box getTechLayer] getName] ne "M7"} continue
          set layer [$box getTechLayer]
          set shape [$box getWireShapeType]
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          odb::dbSBox_destroy $box
          if {$y0 < [$engine yMin]} {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 [$engine yMin] $shape
          }
          if {$y1 > [$engine yMax]} {
            odb::dbSBox_create $swire $layer $x0 [$engine yMax] $x1 $y1 $shape
          }
          incr cut_wires
          set changed 1
          break
        }
      }
    }
  }
}
puts "M7CUT $cut_wires wires and $cut_vias vias"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ldpc_engine"} continue
  set name   [$inst getName]
  set left   [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set offset [expr {fmod(fmod($core_left + 2.0 - $left, 1.35) + 1.35, 1.35)}]
  define_pdn_grid -name straps_$name -voltage_domains CORE -macro -instances $name \
    -grid_over_boundary
  add_pdn_stripe -grid straps_$name -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset $offset
  add_pdn_connect -grid straps_$name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid straps_$name -layers {M7 M8}
}
