# ============================================================================
# supplies.tcl
# Supply pins of the cells that a stage added
# ============================================================================

# Buffers and ties that placement and repair insert come without supply
# connections; every stage that adds cells ends with this.
global_connect
