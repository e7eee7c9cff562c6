# ============================================================================
# synth.tcl
# Clock gate mapping and kept synchronisers after elaboration
# ============================================================================

# The wrapper is read as a black box, so every instance becomes the kit's ICG.
techmap -map $::env(FLOW_COMMON)/clock_gate_map.v t:ldpc_clock_gate

# Synchronisers keep their own module, so their flops are neither merged
# nor retimed and keep the names that the crossing checks look for.
setattr -mod -set keep_hierarchy 1 ldpc_sync2* ldpc_reset_sync*

# Register arrays written on several gated clocks (the rotation table) are
# left unmapped by the later memory pass, so every array is mapped to flops
# and logic here, before any hierarchy is flattened. (Tcl's own proc
# shadows the Yosys command of that name.)
yosys proc
memory -nomap
memory_map
