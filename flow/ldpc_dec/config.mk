# ============================================================================
# config.mk
# Decoder top-level settings
# ============================================================================

export DESIGN_NAME     = ldpc_dec
export DESIGN_NICKNAME = ldpc_dec
export BLOCK_DIR       = $(PROJECT_DIR)/flow/ldpc_dec

include $(PROJECT_DIR)/flow/common/config.mk

# The engine is read from its Liberty view, so its own RTL stays out of the
# top's synthesis, except the packages and the wrappers that both share.
# (Parsed as a black box, its generate variables would reach the instances
# as parameters that the view does not have.)
ENGINE_ONLY_FILES      = $(filter-out %_pkg.sv %/ldpc_reset_sync.sv %/ldpc_sync2.sv %/ldpc_clock_gate.sv, \
                           $(call design_files,ldpc_engine))
export VERILOG_FILES   = $(filter-out $(ENGINE_ONLY_FILES),$(call design_files,ldpc_dec))
export SDC_FILE        = $(PROJECT_DIR)/constraints/ldpc_dec.sdc
export LDPC_SDC        = $(SDC_FILE)

# The engine is a hardened block: its abstract and one Liberty per corner.
# Its RTL stays in the file list and is read as a black box.
export ENGINE_VIEWS    = $(WORK_HOME)/ldpc_engine/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(ENGINE_VIEWS)/ldpc_engine.lef
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_BLOCK_LIBS = $(ENGINE_VIEWS)/ldpc_engine_slow.lib
export FAST_BLOCK_LIBS = $(ENGINE_VIEWS)/ldpc_engine_fast.lib
export TYPICAL_BLOCK_LIBS = $(ENGINE_VIEWS)/ldpc_engine_typical.lib
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Floorplan
# ============================================================================

# 2:1 outline: two engines of 296.46 x 198.48 um stacked on each side with an
# 8.04 um channel between them, and 8.04 um channels to the centre column.
# Core 810.0 x 405.0 um, so the column is 201.0 um wide. The channel makes
# the core a whole number of rows and is an odd number of half M4 tracks,
# which puts the pins of both the R0 and the MX copies on track.
export DIE_AREA            = 0 0 812.16 407.16
export CORE_AREA           = 1.08 1.08 811.08 406.08
export LDPC_CHANNEL        = 8.04
export MAX_ROUTING_LAYER   = $(TECH_MAX_ROUTING_ldpc_dec)
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(BLOCK_DIR)/tapcell.tcl
export IO_CONSTRAINTS      = $(BLOCK_DIR)/pins.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7
export PLACE_PINS_ARGS     = -min_distance 1 -min_distance_in_tracks

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.60

# Own chains: 0 to 11 on clk_core, 12 to 14 on clk_ds, 15 on clk_cfg.
export LDPC_CHAINS   = clk_core {0 11} clk_ds {12 14} clk_cfg {15 15}

# West port registers go to the channel mouth ahead of the scan stitch, and
# the port paths get a setup repair on the legal placement.
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/port_registers.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place_repair.tcl

# The repair after global placement leaves a few buffers over the middle
# tier's single SRAM at the east mouth, 35 um from the nearest free row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 30}

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL  = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl

# Scan paths between the pass-through registers met hold by 8.3 ps on the
# placement estimate and missed by 12.1 ps on the routed extraction at FF
# (run R16), when hold was repaired on the placement estimate alone. Hold is
# now repaired again on the global-route estimate (grt_repair.tcl). A 25 ps
# margin here nearly tripled the hold buffers and crowded the decoded-data
# SRAMs' channel (run R19), so the top keeps the engine's margin.
export HOLD_SLACK_MARGIN = 10

# ============================================================================
# Global route
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl

# Hold is left to the routed database, as in the engine: R21's hold repair
# on the global-route estimate found 1,813 endpoints and made no step in
# 10 minutes.
export LDPC_GRT_REPAIR_HOLD = 0

# ============================================================================
# Detailed route
# ============================================================================

export PRE_FILLCELL_TCL = $(BLOCK_DIR)/fill.tcl

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_report.tcl
