# ============================================================================
# config.mk
# Engine partition settings
# ============================================================================

export DESIGN_NAME     = ldpc_engine
export DESIGN_NICKNAME = ldpc_engine
export BLOCK_DIR       = $(PROJECT_DIR)/flow/ldpc_engine

include $(PROJECT_DIR)/flow/common/config.mk

export VERILOG_FILES   = $(call design_files,ldpc_engine)
export SDC_FILE        = $(PROJECT_DIR)/constraints/ldpc_engine.sdc
export LDPC_SDC        = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Floorplan
# ============================================================================

# Outline at 1.5:1 for 52% utilization (cells, taps and macros over the
# core). The first synthesis gave 12,320 um2 of cells, and the first placed
# run 30,050 um2 of cells, taps and macros, so the core is 57,770 um2,
# 294.30 x 196.29 um. The die height is a whole number of M4 tracks
# (0.048 um), so that the top's mirrored copies keep their pins on track.
export DIE_AREA            = 0 0 296.46 198.48
export CORE_AREA           = 1.08 1.08 295.38 197.37
export MAX_ROUTING_LAYER   = $(TECH_MAX_ROUTING_ldpc_engine)
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(BLOCK_DIR)/pins.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

# Pins on M4 alone: M4 and M6 tracks have offsets that no mirror about
# the x axis can keep on track together.
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.62

# 64 chains, all on clk_core.
export LDPC_CHAINS   = clk_core {0 63}

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL  = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl

# ============================================================================
# Global route
# ============================================================================

# Hold is not repaired on the global-route estimate here: R20 found 8,347
# endpoints there and the repair made no step in 15 minutes. The ECO round
# repairs hold on the routed extraction instead.
export LDPC_GRT_REPAIR_HOLD = 0
