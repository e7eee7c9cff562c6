# ============================================================================
# image.tcl
# Layout picture of one database
# ============================================================================

# Run as: openroad -no_splash with QT_QPA_PLATFORM=offscreen (not -gui,
# whose offscreen window draws nothing); ODB_FILE in, IMAGE_FILE out,
# IMAGE_WIDTH in pixels (default 1200). Metal is hidden unless IMAGE_METAL
# is 1, so a placed picture shows the macros, cells and pins, and a routed
# one its wiring.

read_db $::env(ODB_FILE)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
if {[info exists ::env(IMAGE_METAL)] && $::env(IMAGE_METAL) eq "1"} {
  save_image -width $width $::env(IMAGE_FILE)
} else {
  save_image -width $width -display_option {Layers/* false} $::env(IMAGE_FILE)
}
exit
