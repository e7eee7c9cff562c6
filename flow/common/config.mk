# ============================================================================
# config.mk
# Settings shared by both levels, by stage
# ============================================================================

# PROJECT_DIR, WORK_HOME and the tech set-up come from the top Makefile.
include $(PROJECT_DIR)/build/tech/tech.mk

export PLATFORM          = asap7
export FLOW_COMMON       = $(PROJECT_DIR)/flow/common

# The stage figures come from flow/common/report.tcl; the stock metrics
# reports would time both corners again at every stage.
export SKIP_REPORT_METRICS = 1

# RTL file list of a level: its design description once it exists, else
# the packages first and then every module in rtl/.
design_files = $(if $(wildcard $(PROJECT_DIR)/designs/$(1).json),$(shell python3 -c "import json,sys; print(' '.join('$(PROJECT_DIR)/'+f for f in json.load(open(sys.argv[1]))['files'] if f.startswith('rtl/')))" $(PROJECT_DIR)/designs/$(1).json),$(sort $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT comes first, so flops, ties and tree buffers are LVT; SLVT is limited
# to the logic gates on tech.mk's list.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast

# Macro views are typical only and serve both corners; a hardened block
# brings one view per corner, and synthesis reads the slow one.
export ADDITIONAL_LIBS   = $(MACRO_LIBS) $(SLOW_BLOCK_LIBS)
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(FAST_BLOCK_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_BLACKBOXES       = ldpc_clock_gate

# The schedule ROM (256 x 17 bits) is inferred as a memory and mapped to
# logic, which the stock 4,096-bit guard would refuse.
export SYNTH_MEMORY_MAX_BITS  = 8192
export SYNTH_CANONICALIZE_TCL = $(FLOW_COMMON)/synth.tcl

# ============================================================================
# Floorplan
# ============================================================================

export MIN_ROUTING_LAYER     = $(TECH_MIN_ROUTING)
export MIN_CLK_ROUTING_LAYER = $(TECH_MIN_CLOCK_ROUTING)
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 2.16
export POST_FLOORPLAN_TCL    = $(FLOW_COMMON)/scan_swap.tcl
export TIE_SEPARATION        = 5

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_COMMON)/supplies.tcl

# ============================================================================
# Clock tree
# ============================================================================

export CTS_BUF_LIST           = $(TECH_CLOCK_BUFFERS)
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

include $(PROJECT_DIR)/flow/common/route.mk
