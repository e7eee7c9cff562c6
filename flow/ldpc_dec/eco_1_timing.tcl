# ============================================================================
# eco_1_timing.tcl
# Top-level ECO round 1: clocks and timing on the routed database
# ============================================================================

# The round keeps the routed wiring (flow/common/eco.tcl with ECO_SPEF) and
# reads the final extraction at both corners. The top repairs no hold on its
# global-route estimate (run R21), so hold is repaired here. R23's sign-off
# missed:
#   hold        -21.4 ps at FF on 89 endpoints, scan inputs of
#               u_channel_buffer's registers first
#   setup       -22.0 ps at SS on 49 endpoints, dec_ready into the output
#               skid's dec_data registers
#   clock slew  95.8 ps at TT on 10 register clock pins (limit 60 ps), the
#               worst a passthrough register 105 um from its leaf buffer
#   port skew   54.4 ps at SS on one clk_core port register (limit 50 ps)
#   slew        52 pins at SS up to 0.587 ns
#   ports       6 scan_out ports with no buffer
#   grid        1,800 supply pins on no net (flow/common/supplies.tcl,
#               which eco.tcl runs after the edits)
# Scan ports are buffered and slow clock nets split first, then port
# registers brought in to their clock's mean, then slew, setup and hold
# repaired (flow/common/eco_clock.tcl).
#
# The port registers are moved only beyond the limit itself here. R25, the
# first try of this round, took clk_ds port registers in from 45 ps, which
# sign-off does not count as misses, and put 74 of them behind six clock
# buffers; the round then had to repair hold from -60.5 ps with 587
# buffers, 321 of them in one 80 by 40 um spot of the column that its
# detailed route could not clear (1,874 violations after six passes).
set ::env(LDPC_ECO_PORT_SKEW) 50
source $::env(FLOW_COMMON)/eco_clock.tcl

eco_port_buffers top1
eco_clock_fixes top1
eco_serial_buffers top1
# A second pass takes the registers that one buffer left short (on R23 the
# first pass moved 37 registers and left setup at -11.6 ps on the estimate).
eco_setup_skew top1 25
eco_setup_skew top1b 25
eco_repair
