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

# The tree is routed from M4 up on M5 and M6, so its wires are estimated
# on M5 in every stage, not only while it is built: the resistance of the
# extraction rules' M5 (19.0 ohm/um) and the fitted M5 capacitance. The
# fit's own M5 resistance sits at its lower bound, because few of the worst
# data paths run on M5, and would halve the clock wires' delay.
set_wire_rc -clock -resistance 1.89934E-02 -capacitance 1.93387E-01
