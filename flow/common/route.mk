# ============================================================================
# route.mk
# Settings from the clock tree on
# ============================================================================

# Typical views for the hand-off, beside the slow and fast ones
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TYPICAL_BLOCK_LIBS)

# Clock gates with more registers than this are cloned by location
# (clock_gates.tcl, called from a level's PRE_CTS_TCL).
export LDPC_GATE_FANOUT = 64

# Slew target of the clock tree builder, in ps at the slow corner
export LDPC_CLOCK_SLEW  = 60

# Port registers are held to this many ps of their clock's mean arrival at
# SS after the tree (port_skew.tcl), inside the specification's window, so
# that later stages may move them a little.
export LDPC_PORT_SKEW   = 20
# Reach of the step's moves in um, and how many raised leaves one net of
# the tree takes (port_skew.tcl, after run T23)
export LDPC_PORT_SKEW_REACH  = 30
export LDPC_PORT_SKEW_RAISED = 2

# Layer RC of the estimates, in every stage from the clock tree on
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/layer_rc.tcl

# Global route: no timing repair on its estimate. On the engine the hold
# repair there ran for over an hour (3,145 endpoints); hold is repaired
# after the tree and by the ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# A few overflows left after the congestion iterations go to the detailed
# router (run R18: 5 on M5 over the register files' straps).
# A level's own global-route settings, unless it names another hook
export PRE_GLOBAL_ROUTE_TCL ?= $(BLOCK_DIR)/global_route.tcl

export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Slew, capacitance, setup and hold are repaired on the global-route
# estimate by grt_repair.tcl instead, each step on its own. Margins in
# percent (slew, capacitance) and ps (setup, hold).
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_COMMON)/grt_repair.tcl
export LDPC_GRT_SLEW_MARGIN         = 10
export LDPC_GRT_CAP_MARGIN          = 10
export LDPC_GRT_SETUP_MARGIN        = 20
export LDPC_GRT_TNS_PERCENT         = 50
export LDPC_GRT_HOLD_MARGIN         = 15
export LDPC_GRT_HOLD_BUFFER_PERCENT = 10
export LDPC_GRT_REPAIR_HOLD        ?= 1

# ECO rounds on the extraction (flow/LEVEL/eco_N_*.tcl that keep the
# wiring): clock leaves whose slowest register sees more than
# LDPC_ECO_LEAF_SLEW ps at SS are split (limit 60 ps at TT, which read 70.4
# where SS read 73.2 on R22), port registers beyond LDPC_ECO_PORT_SKEW ps
# of their clock's mean are brought in (limit 50 ps), and setup and hold
# are repaired with these margins in ps. The hold margin holds the 4 to 6 ps
# by which a block's hold reads worse in flat timing.
export LDPC_ECO_LEAF_SLEW    = 55
# Nets of the tree above the leaves are split where their slowest leaf
# buffer input sees more than this at SS.
export LDPC_ECO_TRUNK_SLEW   = 100
export LDPC_ECO_PORT_SKEW    = 45
export LDPC_ECO_SETUP_MARGIN = 5
export LDPC_ECO_HOLD_MARGIN  = 10
