# ============================================================================
# layer_rc.tcl
# Layer RC of the placement and global-route estimates
# ============================================================================

# The fitted values (make rc-fit) replace the platform's once committed.
set fitted [file join $::env(FLOW_COMMON) layer_rc_fitted.tcl]
if {[file exists $fitted]} {
  source $fitted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The platform estimates clock wires at 51 ohm/um, a mean over the lower
# layers. The tree is routed from M4 up on M5 and M6, so its wires are
# estimated on M5 (19 ohm/um) in every stage, not only while it is built.
set_wire_rc -clock -layer M5
