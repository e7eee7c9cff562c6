# ============================================================================
# clock.tcl
# Engine clock tree settings
# ============================================================================

# The tree is characterised for 60 ps of slew at the slow corner, the
# clock slew limit at TT, which the default target broke by 33 ps on the
# gated edge_bits registers (run R15).
configure_cts_characterization -max_slew $::env(LDPC_CLOCK_SLEW)

# The ten 256x128 SRAMs and six register files join the tree after it is
# built (post_cts.tcl), about one level ahead of their registers.
set ::env(LDPC_MACRO_CLOCK_BUFFER) BUFx8_ASAP7_75t_L
source $::env(FLOW_COMMON)/macro_clock.tcl
detach_macro_clocks {fakeram_256x128 fakeregfile_64x64} {clk wclk rclk}

# Gates over LDPC_GATE_FANOUT registers cloned by location
source $::env(FLOW_COMMON)/clock_gates.tcl
clone_clock_gates $::env(LDPC_GATE_FANOUT)
