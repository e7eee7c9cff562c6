# ============================================================================
# place_repair.tcl
# Setup repair of the legalised top placement
# ============================================================================

# Synthesis sizes the west port paths without their 300 um of channel wire,
# and the ready input fans out to a hundred output registers behind it. A
# setup repair on the legal placement sizes these paths, and legalisation
# then takes only the cells that it changed. Only the west ports miss at
# this point, so the repair stays on their paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
detailed_placement
check_placement
estimate_parasitics -placement

source $::env(FLOW_COMMON)/supplies.tcl
