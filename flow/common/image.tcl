# ============================================================================
# image.tcl
# Layout picture of one database
# ============================================================================

# Run as: openroad -gui -no_splash with QT_QPA_PLATFORM=offscreen, since
# the display controls and highlights work only with -gui. The offscreen
# window has no size, so every picture is drawn with -area. An error
# leaves the GUI waiting for input, so the body is caught and the script
# exits without writing the picture.

if {[catch {

read_db $::env(ODB_FILE)

set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [$block getDbUnitsPerMicron]
set margin 12
set area   [list [expr {-$margin}] [expr {-$margin}] \
                 [expr {[$die xMax] / double($dbu) + $margin}] \
                 [expr {[$die yMax] / double($dbu) + $margin}]]
set width  [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set view   [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "placed"}]

if {$view ni {placed routed}} {
  error "IMAGE_VIEW is $view, not placed or routed"
}

# ----------------------------------------------------------------------------
# Placed view
# ----------------------------------------------------------------------------

if {$view eq "placed"} {
  gui::set_display_controls "Layers/*" visible false
}

# ----------------------------------------------------------------------------
# Routed view
# ----------------------------------------------------------------------------

if {$view eq "routed"} {
  # Supplies, mesh layers, cells and names hidden
  gui::set_display_controls "Nets/Power"               visible false
  gui::set_display_controls "Nets/Ground"              visible false
  gui::set_display_controls "Layers/M8"                visible false
  gui::set_display_controls "Layers/M9"                visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Names"     visible false
  gui::set_display_controls "Instances/StdCells/*"     visible false
  gui::set_display_controls "Instances/Physical/*"     visible false

  # Signal wiring in one dark grey, so that the blocks stay legible
  foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    gui::set_display_controls "Layers/$layer" color "#404040"
  }

  # Blocks by master: partitions blue, SRAMs yellow, register files magenta
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    switch -glob [$master getName] {
      fakeram*     { gui::highlight_inst [$inst getName] 1 }
      fakeregfile* { gui::highlight_inst [$inst getName] 3 }
      default      { gui::highlight_inst [$inst getName] 7 }
    }
  }

  # Block names
  set labels [expr {[info exists ::env(IMAGE_LABELS)] ? $::env(IMAGE_LABELS) : ""}]
  foreach inst [$block getInsts] {
    foreach pattern $labels {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                       [$inst getName] "center" "white" 14
      }
    }
  }

  # Port nets: bus magenta, side ports green
  set bus_ports  [expr {[info exists ::env(IMAGE_BUS_PORTS)]  ? $::env(IMAGE_BUS_PORTS)  : ""}]
  set side_ports [expr {[info exists ::env(IMAGE_SIDE_PORTS)] ? $::env(IMAGE_SIDE_PORTS) : ""}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach pattern $bus_ports {
      if {[string match $pattern [$bterm getName]]} { gui::highlight_net [$net getName] 3 }
    }
    foreach pattern $side_ports {
      if {[string match $pattern [$bterm getName]]} { gui::highlight_net [$net getName] 0 }
    }
  }
}

save_image -width $width -area $area $::env(IMAGE_FILE)

} message]} {
  puts stderr "image.tcl: $message"
  exit 1
}
exit
