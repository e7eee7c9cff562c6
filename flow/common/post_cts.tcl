# ============================================================================
# post_cts.tcl
# Port budgets against the built tree, then timing repair
# ============================================================================

# Macros onto the built tree
if {[llength [info procs hang_macro_clocks]]} {
  hang_macro_clocks
}

# The double-spacing rule on the trunk only (clock_gates.tcl)
if {[llength [info procs trunk_only_ndr]]} {
  trunk_only_ndr
}

# Port registers to the mean clock arrival
source $::env(FLOW_COMMON)/port_skew.tcl
balance_port_registers

# The SDC is read again once the tree exists, so that at_mean_arrival gives
# each port budget its reference register. The flow's own repair after CTS
# is skipped (SKIP_CTS_REPAIR_TIMING) and done here instead.
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(FLOW_COMMON)/supplies.tcl
