# ============================================================================
# image.tcl
# Layout picture of one database
# ============================================================================

# Run as: openroad -no_splash with QT_QPA_PLATFORM=offscreen (not -gui,
# whose offscreen window draws nothing); ODB_FILE in, IMAGE_FILE out.
# Metal is hidden, so the picture shows the macros, cells and pins.

read_db $::env(ODB_FILE)
save_image -width 1200 -display_option {Layers/* false} $::env(IMAGE_FILE)
exit
