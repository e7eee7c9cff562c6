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

# The fit left the resistance of M5 and M6 at its bounds (0.5 and 2.0),
# because few of the worst data paths run there. Both take the extraction
# rules' resistance (19.0 and 11.9 ohm/um) raised by 1.32, the least factor
# that the fit found over the rules on the lower layers (M3), for the
# detours and vias that the guides do not show. Capacitance stays as fitted.
set_layer_rc -layer M5 -resistance 2.50713E-02 -capacitance 1.93387E-01
set_layer_rc -layer M6 -resistance 1.56809E-02 -capacitance 1.30178E-01

# The tree is routed from M4 up on M5 and M6, so its wires are estimated
# on M5 in every stage, not only while it is built.
set_wire_rc -clock -resistance 2.50713E-02 -capacitance 1.93387E-01
