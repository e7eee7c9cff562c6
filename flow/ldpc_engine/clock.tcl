# ============================================================================
# clock.tcl
# Engine clock tree settings
# ============================================================================

# The ten 256x128 SRAMs and six register files join the tree after it is
# built (post_cts.tcl), about one level ahead of their registers.
set ::env(LDPC_MACRO_CLOCK_BUFFER) BUFx8_ASAP7_75t_L
source $::env(FLOW_COMMON)/macro_clock.tcl
detach_macro_clocks {fakeram_256x128 fakeregfile_64x64} {clk wclk rclk}


# Gates over LDPC_GATE_FANOUT registers cloned by location
source $::env(FLOW_COMMON)/clock_gates.tcl
clone_clock_gates $::env(LDPC_GATE_FANOUT)
