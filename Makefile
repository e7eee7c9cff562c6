# ============================================================================
# Makefile
# Fuqing-LDPC implementation flow for both levels
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR ?= /tmp

WORK_HOME := $(CURDIR)/build/flow
TECH_DIR  := $(CURDIR)/build/tech
STAMPS    := $(WORK_HOME)/stamps
TECH_MK   := $(TECH_DIR)/tech.mk

-include $(TECH_MK)

# One ORFS invocation for a level: $(call orfs,LEVEL) TARGETS
# Each level keeps its results, logs, reports and objects under build/flow/LEVEL.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
         PROJECT_DIR=$(CURDIR) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
         RESULTS_DIR=$(WORK_HOME)/$(1)/results LOG_DIR=$(WORK_HOME)/$(1)/logs \
         REPORTS_DIR=$(WORK_HOME)/$(1)/reports OBJECTS_DIR=$(WORK_HOME)/$(1)/objects \
         DONT_USE_CELLS='$(TECH_DONT_USE_CELLS)' $(if $(filter ldpc_dec,$(1)),ENGINE_VIEWS=$(LAYOUT_VIEWS))

# An OpenROAD script of the project in a level's flow set-up:
# $(call orfs_run,LEVEL,SCRIPT,LOG_NAME) followed by NAME=VALUE settings
orfs_run = $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) run

results = $(WORK_HOME)/$(1)/results

# ECO rounds of each level on its routed database (see "ECO rounds" below).
# A level is signed off, viewed and handed off from its last round.
ECO_ROUNDS_ldpc_engine := 1_repair 2_extract 3_port 4_hold 5_hold 6_slew
ECO_ROUTE_TRIES        := 4
# R24's route reached two violations after 13 passes and gained nothing in
# thirty more, the last ones over ten minutes each.
ECO_ROUTE_PASSES       := 18
# The top's rounds 1 to 4 (flow/ldpc_dec/eco_1_timing.tcl to eco_4_ndr.tcl)
# made R33 on the layout of commit fc7dc81; the Makefile of commit f3243db
# runs them. The current layout takes round 5 alone.
ECO_ROUNDS_ldpc_dec    := 5_views

eco_dir     = $(WORK_HOME)/$(1)/eco_$(firstword $(subst _, ,$(2)))
# The top's rounds read the views of the engine's last round (ENGINE_VIEWS
# below): the later setting on make's command line wins.
orfs_eco    = $(call orfs,$(1)) RESULTS_DIR=$(call eco_dir,$(1),$(2))/results LOG_DIR=$(call eco_dir,$(1),$(2))/logs \
                REPORTS_DIR=$(call eco_dir,$(1),$(2))/reports OBJECTS_DIR=$(call eco_dir,$(1),$(2))/objects \
                $(if $(filter ldpc_dec,$(1)),ENGINE_VIEWS=$(ENGINE_VIEWS))
# The results of a level as signed off: those of its last round
final_dir   = $(call eco_dir,$(1),$(lastword $(ECO_ROUNDS_$(1))))/results
final_stamp = $(STAMPS)/$(1).eco_$(lastword $(ECO_ROUNDS_$(1)))_final


# The synthesised netlist under the name that the sign-off configuration reads.
synth_netlist = cp $(call results,$(1))/1_2_yosys.v $(call results,$(1))/1_synth.v
elapsed = echo "$(1) $(2) $$(( $$(date +%s) - start )) s" >> $(WORK_HOME)/stage_times.txt

SYNTH_FLOW   := flow/common/config.mk flow/common/synth.tcl flow/common/clock_gate_map.v
FLOOR_FLOW   := flow/common/scan_swap.tcl
PLACE_FLOW   := flow/common/scan_stitch.tcl flow/common/supplies.tcl flow/common/layer_rc.tcl
CTS_FLOW     := flow/common/post_cts.tcl flow/common/port_skew.tcl flow/common/macro_clock.tcl flow/common/clock_gates.tcl flow/common/layer_rc.tcl flow/common/route.mk
GRT_FLOW     := flow/common/route.mk flow/common/layer_rc.tcl flow/common/grt_repair.tcl
ROUTE_FLOW   := flow/common/route.mk
FINAL_FLOW   := flow/common/route.mk
RTL          := $(wildcard rtl/*.sv) $(STAMPS)/design_files.txt

.PHONY: help tech
help:
	@echo "Levels: engine (ldpc_engine) and top (ldpc_dec); each stage saves its database."
	@echo "  make synth-engine floorplan-engine place-engine cts-engine grt-engine route-engine final-engine"
	@echo "  make views-engine   abstract and per-corner Liberty of the engine for the top"
	@echo "  make synth-top    floorplan-top    place-top    cts-top    grt-top    route-top    final-top"
	@echo "  make handoff        GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels"
	@echo "  make signoff        both levels to GDS, then the sign-off command on each"
	@echo "  make bumps          bump feed points of the top for the drop analysis (signoff/ldpc_dec.bumps.toml)"
	@echo "  make eco-engine eco-top   one ECO round on the routed database"
	@echo "  make check-engine check-top   floorplan and scan targets on the placed level"
	@echo "  make check-floorplan-case     the checker must reject the planted faults"
	@echo "  make check-library  committed cell lists equal a fresh technology set-up"
	@echo "  make ci-flow        the engine through placement with the CI checks"
	@echo "  make images         layout pictures of the placed levels and the routed top"

tech: $(TECH_MK)

# ============================================================================
# Input digests
# ============================================================================
#
# A stage reruns when the content of its inputs changes, not their dates, so
# a fresh checkout over an old build/ redoes nothing that is still valid.
# Each digest file is rewritten only when the content changes.

.PHONY: FORCE
FORCE:

# $(call digest,NAME,FILES)
define digest
$(STAMPS)/$(1).inputs: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# Synthesis reads only the file lists of the design descriptions, so a
# change to their bench sections does not rerun the flow.
$(STAMPS)/design_files.txt: $(wildcard designs/*.json) FORCE
	@mkdir -p $(STAMPS)
	@python3 -c "import json,sys; [print(f, *json.load(open(f))['files']) for f in sys.argv[1:]]" $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "design file lists changed"; fi

$(eval $(call digest,tech,tools/setup_tech.tcl $(sort $(wildcard signoff/*.limits.toml))))

# A file that comes out the same keeps its date, so that a change to the
# set-up that leaves the lists alone reruns no stage. The set-up itself runs
# only when its inputs change.
$(STAMPS)/tech.made: $(STAMPS)/tech.inputs
	rm -rf $(TECH_DIR).new
	tclsh tools/setup_tech.tcl $(TECH_DIR).new
	mkdir -p $(TECH_DIR)
	for file in $(TECH_DIR).new/*; do \
	  cmp -s $$file $(TECH_DIR)/$$(basename $$file) || cp $$file $(TECH_DIR)/; \
	done
	rm -rf $(TECH_DIR).new
	touch $@

$(TECH_MK): $(STAMPS)/tech.made ;

# ============================================================================
# Stage rules
# ============================================================================
#
# Each stage leaves its databases under build/flow/LEVEL/results, its figures
# in build/flow/LEVEL/reports/ldpc_STAGE.txt and a stamp. A stage reruns when
# the content of its own inputs or the stage before it changed; ORFS then
# redoes only that stage's steps.

# $(call stage,LEVEL,STAGE,PREVIOUS_STAMP,INPUT_FILES,ORFS_TARGETS,REPORT_DB[,BEFORE[,AFTER]])
define stage
$(call digest,$(1).$(2),$(4))

$(STAMPS)/$(1).$(2): $(3) $(STAMPS)/$(1).$(2).inputs $(TECH_MK)
	@mkdir -p $(STAMPS)
	$(7)
	start=$$$$(date +%s); \
	$$(call orfs,$(1)) $(5) $$(call keep_previous,$(1),$(2)); \
	$$(call elapsed,$(1),$(2))
	$(8)
	$$(call orfs_run,$(1),flow/common/report.tcl,report_$(2)) ODB_FILE=$(call results,$(1))/$(6) STAGE=$(2)
	touch $$@
endef

# ORFS judges its own steps by date: the previous stage's database is
# marked old, so that a stage never redoes the ones before it.
previous_db.floorplan = 1_synth
previous_db.place     = 2_floorplan
previous_db.cts       = 3_place
previous_db.grt       = 4_cts
previous_db.route     = 5_1_grt
previous_db.final     = 5_route
keep_previous = $(if $(previous_db.$(2)),-o $(call results,$(1))/$(previous_db.$(2)).odb -o $(call results,$(1))/$(previous_db.$(2)).sdc)

# The SDC is an input of the floorplan: synthesis does not read it (the
# period for ABC is set in the flow), so it is copied in as the synthesised
# database's constraints and a change reruns the flow from the floorplan.
use_sdc = cp constraints/$(1).sdc $(call results,$(1))/1_synth.sdc

# Detailed routing starts again from the saved global route.
clean_detail = rm -f $(call results,$(1))/5_2_* $(call results,$(1))/5_3_* $(call results,$(1))/5_route.*

# The engine's synthesis digests the engine's own sources, so that a change
# to the top's RTL keeps the engine's layout.
ENGINE_RTL          := $(shell python3 -c "import json; print(*json.load(open('designs/ldpc_engine.json'))['files'])")
ENGINE_SYNTH_INPUTS := $(ENGINE_RTL) $(STAMPS)/design_files.txt $(SYNTH_FLOW) flow/ldpc_engine/config.mk
ENGINE_FLOOR_INPUTS := constraints/ldpc_engine.sdc $(FLOOR_FLOW) $(addprefix flow/ldpc_engine/,floorplan.tcl pins.tcl pdn.tcl)
ENGINE_PLACE_INPUTS := $(PLACE_FLOW)
ENGINE_CTS_INPUTS   := $(CTS_FLOW) flow/ldpc_engine/clock.tcl
ENGINE_GRT_INPUTS   := $(GRT_FLOW) flow/ldpc_engine/global_route.tcl
ENGINE_ROUTE_INPUTS := $(ROUTE_FLOW)
ENGINE_FINAL_INPUTS := $(FINAL_FLOW)

$(eval $(call stage,ldpc_engine,synth,,$(ENGINE_SYNTH_INPUTS),clean_synth synth,1_synth.odb,,$(call synth_netlist,ldpc_engine)))
$(eval $(call stage,ldpc_engine,floorplan,$(STAMPS)/ldpc_engine.synth,$(ENGINE_FLOOR_INPUTS),clean_floorplan floorplan,2_floorplan.odb,$(call use_sdc,ldpc_engine)))
$(eval $(call stage,ldpc_engine,place,$(STAMPS)/ldpc_engine.floorplan,$(ENGINE_PLACE_INPUTS),clean_place place,3_place.odb))
$(eval $(call stage,ldpc_engine,cts,$(STAMPS)/ldpc_engine.place,$(ENGINE_CTS_INPUTS),clean_cts cts,4_cts.odb))
# Both levels' routes run the project's stage script, which leaves out the
# flow's unguarded incremental route (flow/common/global_route.tcl).
$(eval $(call stage,ldpc_engine,grt,$(STAMPS)/ldpc_engine.cts,$(ENGINE_GRT_INPUTS) flow/common/global_route.tcl,clean_route,5_1_grt.odb,,$(call orfs_run,ldpc_engine,flow/common/global_route.tcl,5_1_grt)))
$(eval $(call stage,ldpc_engine,route,$(STAMPS)/ldpc_engine.grt,$(ENGINE_ROUTE_INPUTS),route,5_route.odb,$(call clean_detail,ldpc_engine)))
$(eval $(call stage,ldpc_engine,final,$(STAMPS)/ldpc_engine.route,$(ENGINE_FINAL_INPUTS),clean_finish finish,6_final.odb))

# The global-route repair again from the route saved ahead of it: copy
# results/5_1_grt_unrepaired.odb and .sdc to 5_1_grt_saved.* first.
.PHONY: grt-resume-engine grt-resume-top
grt-resume-engine: $(TECH_MK)
	$(call orfs_run,ldpc_engine,tools/grt_resume.tcl,5_1_grt_resume) GRT_RESUME_ODB=5_1_grt_saved.odb
grt-resume-top: $(TECH_MK)
	$(call orfs_run,ldpc_dec,tools/grt_resume.tcl,5_1_grt_resume) GRT_RESUME_ODB=5_1_grt_saved.odb

.PHONY: synth-engine floorplan-engine place-engine cts-engine grt-engine route-engine final-engine
synth-engine:     $(STAMPS)/ldpc_engine.synth
floorplan-engine: $(STAMPS)/ldpc_engine.floorplan
place-engine:     $(STAMPS)/ldpc_engine.place
cts-engine:       $(STAMPS)/ldpc_engine.cts
grt-engine:       $(STAMPS)/ldpc_engine.grt
route-engine:     $(STAMPS)/ldpc_engine.route
final-engine:     $(STAMPS)/ldpc_engine.final

# ============================================================================
# Engine views for the top
# ============================================================================
#
# The top reads the engine by its abstract and one Liberty per corner. Each
# corner is written in a session of its own, because with both corners
# loaded every view gets the slow clock-to-output. There are two sets:
#   views_round0  the views of the engine's own flow database, before its
#                 ECO rounds, at ENGINE_VIEW_STAGE: 6_final, or 3_place or
#                 5_1_grt to bring the top up while the engine is not routed
#                 yet. The top's layout, from synthesis to its own 6_final,
#                 reads these, and its 6_final merges round 0's GDS.
#   views         the views of the engine's last ECO round, the one that is
#                 signed off. The top's ECO round, its sign-off and the
#                 hand-off read these, and the round's final stage merges
#                 that round's GDS.
# The rounds change the engine's interior, not its abstract: the abstract
# blocks M1 to M6 whole from placement on and keeps the pins, so a top laid
# out on round 0 has the last round's pins and obstructions, and the top's
# ECO round checks that the two abstracts match. The top is thus laid out
# while the engine's rounds run (about two hours each), and its ECO round
# repairs it on the signed engine's timing.

ENGINE_VIEW_STAGE ?= 6_final
# Transition in ps at which the slow and typical views time each data input,
# and each data pin's max_transition in all three (design review C18).
VIEW_INPUT_SLEW   := 150
view_source.3_place = place
view_source.4_cts   = cts
view_source.5_1_grt = grt
view_source.6_final = final
VIEW_SOURCE       := $(view_source.$(ENGINE_VIEW_STAGE))
ifeq ($(VIEW_SOURCE),)
$(error ENGINE_VIEW_STAGE must be 3_place, 4_cts, 5_1_grt or 6_final)
endif
LAYOUT_VIEWS      := $(WORK_HOME)/ldpc_engine/views_round0
ENGINE_VIEWS      := $(WORK_HOME)/ldpc_engine/views
# The engine's GDS in the top's own 6_final (round 0) and in its ECO round
# (the last round)
LAYOUT_GDS        := $(call results,ldpc_engine)/6_final.gds
ENGINE_GDS        := $(call final_dir,ldpc_engine)/6_final.gds

# $(call engine_views,DIR,STAMP,RESULTS,STAGE,ROUND)
# The digest also holds the stage and round, so that a change of either
# writes the views again.
define engine_views
$(STAMPS)/ldpc_engine.$(notdir $(1)).inputs: flow/common/views.tcl flow/common/route.mk constraints/ldpc_engine.sdc FORCE
	@mkdir -p $(STAMPS)
	@{ echo "stage $(4) round $(5) input slew $(VIEW_INPUT_SLEW)"; sha1sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of the engine views $(notdir $(1)) changed"; fi

$(1)/ldpc_engine.lef: $(2) $(STAMPS)/ldpc_engine.$(notdir $(1)).inputs
	@mkdir -p $(1)
	rm -f $(1)/*
	for corner in slow typical fast; do \
	  $$(call orfs_run,ldpc_engine,flow/common/views.tcl,views_$$$$corner) \
	    RESULTS_DIR=$(3) VIEW_STAGE=$(4) VIEW_CORNER=$$$$corner VIEW_DIR=$(1) \
	    VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW); \
	done

$(1)/ldpc_engine_%.lib: $(1)/ldpc_engine.lef ;
endef

$(eval $(call engine_views,$(LAYOUT_VIEWS),$(STAMPS)/ldpc_engine.$(VIEW_SOURCE),$(call results,ldpc_engine),$(ENGINE_VIEW_STAGE),0))
$(eval $(call engine_views,$(ENGINE_VIEWS),$(call final_stamp,ldpc_engine),$(call final_dir,ldpc_engine),6_final,last))

.PHONY: views-engine views-engine-layout
views-engine:        $(ENGINE_VIEWS)/ldpc_engine.lef
views-engine-layout: $(LAYOUT_VIEWS)/ldpc_engine.lef

# The top's timing-driven global placement rebuffers every driver, and
# OpenROAD stops in that rebuffering (a logger call without its arguments in
# rsz::Rebuffer::bufferForTiming) where the engines' 150 ps data-pin limit
# leaves a net no buffering option (trials T35 and T36). That one step reads
# copies of the views with the data pins' limit raised. The placement's own
# repair and every later stage read the views with the limit.
PLACEMENT_VIEWS     := $(LAYOUT_VIEWS)_placement
PLACEMENT_VIEW_SLEW := 1000

$(PLACEMENT_VIEWS)/ldpc_engine.lef: $(LAYOUT_VIEWS)/ldpc_engine.lef
	rm -rf $(PLACEMENT_VIEWS)
	mkdir -p $(PLACEMENT_VIEWS)
	cp $(LAYOUT_VIEWS)/ldpc_engine.lef $(PLACEMENT_VIEWS)/
	for corner in slow typical fast; do \
	  sed 's/max_transition : $(VIEW_INPUT_SLEW).0;/max_transition : $(PLACEMENT_VIEW_SLEW).0;/' \
	    $(LAYOUT_VIEWS)/ldpc_engine_$$corner.lib > $(PLACEMENT_VIEWS)/ldpc_engine_$$corner.lib; \
	  if grep -q 'max_transition : $(VIEW_INPUT_SLEW).0;' $(PLACEMENT_VIEWS)/ldpc_engine_$$corner.lib || \
	     ! grep -q 'max_transition : $(PLACEMENT_VIEW_SLEW).0;' $(PLACEMENT_VIEWS)/ldpc_engine_$$corner.lib; then \
	    echo "placement views: the $$corner view's pin limits were not raised"; exit 1; \
	  fi; \
	done

# ============================================================================
# Top level
# ============================================================================

DEC_SYNTH_INPUTS := $(RTL) $(SYNTH_FLOW) flow/ldpc_dec/config.mk $(LAYOUT_VIEWS)/ldpc_engine.lef
DEC_FLOOR_INPUTS := constraints/ldpc_dec.sdc $(FLOOR_FLOW) $(addprefix flow/ldpc_dec/,floorplan.tcl tapcell.tcl pins.tcl pdn.tcl)
DEC_PLACE_INPUTS := $(PLACE_FLOW) $(addprefix flow/ldpc_dec/,port_registers.tcl place_repair.tcl) \
                    $(addprefix $(LAYOUT_VIEWS)/ldpc_engine_,slow.lib typical.lib fast.lib)
DEC_CTS_INPUTS   := $(CTS_FLOW) flow/ldpc_dec/clock.tcl
DEC_GRT_INPUTS   := $(GRT_FLOW) flow/ldpc_dec/global_route.tcl
DEC_ROUTE_INPUTS := $(ROUTE_FLOW) flow/ldpc_dec/fill.tcl
DEC_FINAL_INPUTS := $(FINAL_FLOW) flow/ldpc_dec/final_report.tcl

$(eval $(call stage,ldpc_dec,synth,,$(DEC_SYNTH_INPUTS),clean_synth synth,1_synth.odb,,$(call synth_netlist,ldpc_dec)))
$(eval $(call stage,ldpc_dec,floorplan,$(STAMPS)/ldpc_dec.synth,$(DEC_FLOOR_INPUTS),clean_floorplan floorplan,2_floorplan.odb,$(call use_sdc,ldpc_dec)))
# Global placement runs on its own with the placement views; the flow's
# place target then goes on from its result.
dec_global_place = $(call orfs,ldpc_dec) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop $(call keep_previous,ldpc_dec,place) && \
                   $(call orfs,ldpc_dec) do-3_3_place_gp ENGINE_VIEWS=$(PLACEMENT_VIEWS) $(call keep_previous,ldpc_dec,place)
$(eval $(call stage,ldpc_dec,place,$(STAMPS)/ldpc_dec.floorplan $(PLACEMENT_VIEWS)/ldpc_engine.lef,$(DEC_PLACE_INPUTS),place,3_place.odb,$(dec_global_place)))
$(eval $(call stage,ldpc_dec,cts,$(STAMPS)/ldpc_dec.place,$(DEC_CTS_INPUTS),clean_cts cts,4_cts.odb))
$(eval $(call stage,ldpc_dec,grt,$(STAMPS)/ldpc_dec.cts,$(DEC_GRT_INPUTS) flow/common/global_route.tcl,clean_route,5_1_grt.odb,,$(call orfs_run,ldpc_dec,flow/common/global_route.tcl,5_1_grt)))
$(eval $(call stage,ldpc_dec,route,$(STAMPS)/ldpc_dec.grt,$(DEC_ROUTE_INPUTS),route,5_route.odb,$(call clean_detail,ldpc_dec)))
# The top's GDS takes the engine's in, as a cell that the abstract names:
# round 0's in the top's own 6_final, the last round's in its ECO round.
$(eval $(call stage,ldpc_dec,final,$(STAMPS)/ldpc_dec.route $(STAMPS)/ldpc_engine.final,$(DEC_FINAL_INPUTS),clean_finish finish ADDITIONAL_GDS=$(LAYOUT_GDS),6_final.odb))

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top
synth-top:     $(STAMPS)/ldpc_dec.synth
floorplan-top: $(STAMPS)/ldpc_dec.floorplan
place-top:     $(STAMPS)/ldpc_dec.place
cts-top:       $(STAMPS)/ldpc_dec.cts
grt-top:       $(STAMPS)/ldpc_dec.grt
route-top:     $(STAMPS)/ldpc_dec.route
final-top:     $(STAMPS)/ldpc_dec.final

.PHONY: bumps
bumps: $(STAMPS)/ldpc_dec.floorplan
	$(call orfs_run,ldpc_dec,flow/ldpc_dec/bumps.tcl,bumps) \
	  ODB_FILE=$(call results,ldpc_dec)/2_floorplan.odb BUMP_FILE=$(CURDIR)/signoff/ldpc_dec.bumps.toml

# ============================================================================
# Hand-off, sign-off and the library check: mk/handoff.mk, mk/signoff.mk, mk/library.mk
# ============================================================================

include mk/handoff.mk
include mk/signoff.mk
include mk/library.mk

# ============================================================================
# ECO rounds
# ============================================================================
#
# Rounds on a level's routed database, each in three stages of its own under
# build/flow/LEVEL/eco_N, so that the flow's 6_final stays as routed:
#   eco_N_grt    flow/common/eco.tcl: the round's edits (flow/LEVEL/eco_N_*.tcl)
#                on the final extraction of the round before (or the flow's)
#                at every corner, legalisation of the new and changed cells
#                only, and an incremental global route of the nets that the
#                edits touched; every other net keeps its detailed wiring
#                (a fresh global route of the whole engine lost 530 ps to
#                detours, run R17)
#   eco_N_route  the flow's detailed route, antenna repair and fill cells
#   eco_N_final  the flow's density fill, final report and GDS
# The final extraction is the one that sign-off reads (it writes the same
# SPEF from the same database), so a round needs no sign-off run first.
# A round's result is judged before the next: sign-off reads it with
# -D final=build/flow/LEVEL/eco_N/results.

# The top's round reads the engine's last round: its views in the edits,
# its GDS in the final stage.
eco_final_deps.ldpc_dec = $(call final_stamp,ldpc_engine)
eco_final_args.ldpc_dec = ADDITIONAL_GDS=$(ENGINE_GDS)
eco_inputs.ldpc_dec.5_views := $(ENGINE_VIEWS)/ldpc_engine.lef \
                               $(addprefix $(ENGINE_VIEWS)/ldpc_engine_,slow.lib typical.lib fast.lib) \
                               $(LAYOUT_VIEWS)/ldpc_engine.lef

# Rounds whose route takes its markers up again (see the route stage below):
# the engine's rounds 5 and 6 and the top's round 5. Rounds 1 to 4 of the
# engine hand theirs to the next round, which routes their nets again
# (eco_marker_nets).
eco_marker_retry.ldpc_engine.5_hold := 1
eco_marker_retry.ldpc_engine.6_slew := 1
eco_marker_retry.ldpc_dec.5_views   := 1

# Files that a round's script sources beyond those of every round
eco_inputs.ldpc_engine.4_hold := flow/ldpc_engine/eco_late.tcl
eco_inputs.ldpc_engine.5_hold := flow/ldpc_engine/eco_late.tcl flow/ldpc_engine/eco_last.tcl

# $(call eco_stages,LEVEL,ROUND,START_STAMP,START_RESULTS,TIMING)
# TIMING gives the round's timing source (see flow/common/eco.tcl).
define eco_stages
$(call digest,$(1).eco_$(2)_grt,flow/common/eco.tcl flow/common/eco_nets.tcl flow/common/eco_clock.tcl flow/common/port_skew.tcl flow/$(1)/eco_$(2).tcl flow/common/route.mk $(eco_inputs.$(1).$(2)))

$(call digest,$(1).eco_$(2)_groute,flow/common/eco_groute.tcl flow/common/route.mk)

# The round's folder with links to its start, and, when the round routes
# every net again, its global route (eco_groute.tcl)
$(STAMPS)/$(1).eco_$(2)_groute: $(3) $(STAMPS)/$(1).eco_$(2)_groute.inputs
	rm -rf $(call eco_dir,$(1),$(2))
	mkdir -p $(addprefix $(call eco_dir,$(1),$(2))/,results logs reports objects)
	ln -s $(4)/6_final.odb $(call eco_dir,$(1),$(2))/results/0_eco_start.odb
	ln -s $(4)/6_final.sdc $(call eco_dir,$(1),$(2))/results/0_eco_start.sdc
	$(if $(findstring ECO_GLOBAL_ROUTE=1,$(5)),start=$$$$(date +%s); \
	$$(call orfs_eco,$(1),$(2)) RUN_SCRIPT=$(CURDIR)/flow/common/eco_groute.tcl RUN_LOG_NAME_STEM=5_0_eco_groute run; \
	$$(call elapsed,$(1),eco_$(2)_groute))
	touch $$@

$(STAMPS)/$(1).eco_$(2)_grt: $(STAMPS)/$(1).eco_$(2)_groute $(STAMPS)/$(1).eco_$(2)_grt.inputs
	rm -f $(call eco_dir,$(1),$(2))/results/5_1_* $(call eco_dir,$(1),$(2))/results/5_2_* $(call eco_dir,$(1),$(2))/results/5_3_*
	start=$$$$(date +%s); \
	$$(call orfs_eco,$(1),$(2)) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_1_grt run \
	  $(5) ECO_EDITS=$(CURDIR)/flow/$(1)/eco_$(2).tcl; \
	$$(call elapsed,$(1),eco_$(2)_grt)
	touch $$@

# A round that keeps the wiring may stop on DRT-1231 at a cell that it did
# not touch: the nets of each cell named are then routed globally again
# (tools/eco_release_pins.tcl) and the detailed route runs again, up to
# ECO_ROUTE_TRIES times in all. A route that ends at its pass limit with
# markers is taken up the same way from its own database in the rounds that
# set eco_marker_retry (above): the nets that its DRC report names are routed
# globally again (tools/eco_release_markers.tcl, the round's global route
# kept as 5_1_grt_round.odb), and the detailed route runs again on them,
# every other net keeping its wiring.
$(STAMPS)/$(1).eco_$(2)_route: $(STAMPS)/$(1).eco_$(2)_grt
	rm -f $(call eco_dir,$(1),$(2))/results/5_2_* $(call eco_dir,$(1),$(2))/results/5_3_* $(call eco_dir,$(1),$(2))/results/5_route.*
	start=$$$$(date +%s); \
	for try in $$$$(seq 1 $(ECO_ROUTE_TRIES)); do \
	  if $$(call orfs_eco,$(1),$(2)) DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_PASSES) do-5_2_route; then \
	    if [ -z "$(eco_marker_retry.$(1).$(2))" ] || ! grep -q '^violation type' $(call eco_dir,$(1),$(2))/reports/5_route_drc.rpt || \
	       [ $$$$try -ge $(ECO_ROUTE_TRIES) ]; then break; fi; \
	    cp $(call eco_dir,$(1),$(2))/reports/5_route_drc.rpt $(call eco_dir,$(1),$(2))/reports/5_route_drc_try$$$$try.rpt; \
	    for log in $(call eco_dir,$(1),$(2))/logs/5_2_route.log; do \
	      if [ -f $$$$log ]; then mv $$$$log $(call eco_dir,$(1),$(2))/logs/5_2_route_try$$$$try.log; fi; \
	    done; \
	    if [ ! -f $(call eco_dir,$(1),$(2))/results/5_1_grt_round.odb ]; then \
	      cp $(call eco_dir,$(1),$(2))/results/5_1_grt.odb $(call eco_dir,$(1),$(2))/results/5_1_grt_round.odb; \
	    fi; \
	    $$(call orfs_eco,$(1),$(2)) RUN_SCRIPT=$(CURDIR)/tools/eco_release_markers.tcl RUN_LOG_NAME_STEM=5_1_markers_$$$$try run \
	      ECO_MARKER_REPORT=$(call eco_dir,$(1),$(2))/reports/5_route_drc_try$$$$try.rpt || exit 1; \
	    continue; \
	  fi; \
	  release=$(call eco_dir,$(1),$(2))/logs/release_$$$$try.txt; \
	  grep -ho 'DRT-1231\] Pin .* does not have access point' $(call eco_dir,$(1),$(2))/logs/5_2_route*.log \
	    | sed -e 's/^DRT-1231\] Pin //' -e 's/ does not have access point$$$$//' -e 's|/[^/]*$$$$||' | sort -u > $$$$release; \
	  if [ ! -s $$$$release ] || [ $$$$try -ge $(ECO_ROUTE_TRIES) ]; then exit 1; fi; \
	  for log in $(call eco_dir,$(1),$(2))/logs/5_2_route.tmp.log $(call eco_dir,$(1),$(2))/logs/5_2_route.log; do \
	    if [ -f $$$$log ]; then mv $$$$log $(call eco_dir,$(1),$(2))/logs/5_2_route_try$$$$try.log; fi; \
	  done; \
	  $$(call orfs_eco,$(1),$(2)) RUN_SCRIPT=$(CURDIR)/tools/eco_release_pins.tcl RUN_LOG_NAME_STEM=5_1_release_$$$$try run \
	    ECO_RELEASE_FILE=$$$$release; \
	done; \
	$$(call orfs_eco,$(1),$(2)) do-5_3_fillcell do-5_route do-5_route.sdc; \
	$$(call elapsed,$(1),eco_$(2)_route)
	touch $$@

$(STAMPS)/$(1).eco_$(2)_final: $(STAMPS)/$(1).eco_$(2)_route $(eco_final_deps.$(1))
	start=$$$$(date +%s); \
	$$(call orfs_eco,$(1),$(2)) do-finish do-gds $(eco_final_args.$(1)); \
	$$(call elapsed,$(1),eco_$(2)_final)
	$$(call orfs_run,$(1),flow/common/report.tcl,report_eco_$(2)) \
	  RESULTS_DIR=$(call eco_dir,$(1),$(2))/results ODB_FILE=$(call eco_dir,$(1),$(2))/results/6_final.odb STAGE=eco_$(2)
	touch $$@
endef

# The engine's round routes the block globally again in its session and
# then every net in detail: its wiring-keeping rounds stopped three times on
# DRT-1231 at untouched scan-enable pins (R20's ECO, and round 1 on R20).
$(eval $(call eco_stages,ldpc_engine,1_repair,$(STAMPS)/ldpc_engine.final,$(call results,ldpc_engine),\
  ECO_GLOBAL_ROUTE=1))
# Round 2 keeps round 1's wiring and repairs on its extraction
# (flow/ldpc_engine/eco_2_extract.tcl).
$(eval $(call eco_stages,ldpc_engine,2_extract,$(STAMPS)/ldpc_engine.eco_1_repair_final,$(call eco_dir,ldpc_engine,1_repair)/results,\
  ECO_SPEF=$(call eco_dir,ldpc_engine,1_repair)/results/6_final.spef))
# Round 3 keeps round 2's wiring: the load port's spare hold buffers and the
# misses of round 2 (flow/ldpc_engine/eco_3_port.tcl).
$(eval $(call eco_stages,ldpc_engine,3_port,$(STAMPS)/ldpc_engine.eco_2_extract_final,$(call eco_dir,ldpc_engine,2_extract)/results,\
  ECO_SPEF=$(call eco_dir,ldpc_engine,2_extract)/results/6_final.spef))
# Round 4 keeps round 3's wiring: hold on its extraction (flow/ldpc_engine/eco_4_hold.tcl).
$(eval $(call eco_stages,ldpc_engine,4_hold,$(STAMPS)/ldpc_engine.eco_3_port_final,$(call eco_dir,ldpc_engine,3_port)/results,\
  ECO_SPEF=$(call eco_dir,ldpc_engine,3_port)/results/6_final.spef))
# Round 5 keeps round 4's wiring: hold under the margin on its extraction
# (flow/ldpc_engine/eco_5_hold.tcl).
$(eval $(call eco_stages,ldpc_engine,5_hold,$(STAMPS)/ldpc_engine.eco_4_hold_final,$(call eco_dir,ldpc_engine,4_hold)/results,\
  ECO_SPEF=$(call eco_dir,ldpc_engine,4_hold)/results/6_final.spef))
# Round 6 keeps round 5's wiring: the slew pins and hold misses of its
# sign-off (flow/ldpc_engine/eco_6_slew.tcl).
$(eval $(call eco_stages,ldpc_engine,6_slew,$(STAMPS)/ldpc_engine.eco_5_hold_final,$(call eco_dir,ldpc_engine,5_hold)/results,\
  ECO_SPEF=$(call eco_dir,ldpc_engine,5_hold)/results/6_final.spef))
# The top's round 5 keeps the wiring of its own flow, laid out on the
# engine's round-0 views, and repairs it on the views of the engine's last
# round (flow/ldpc_dec/eco_5_views.tcl).
$(eval $(call eco_stages,ldpc_dec,5_views,$(STAMPS)/ldpc_dec.final,$(call results,ldpc_dec),\
  ECO_SPEF=$(call results,ldpc_dec)/6_final.spef LDPC_LAYOUT_VIEWS=$(LAYOUT_VIEWS)))

.PHONY: eco-engine eco-engine-2 eco-engine-3 eco-engine-4 eco-engine-5 eco-engine-6 eco-top
eco-engine: $(call final_stamp,ldpc_engine)
eco-engine-2: $(STAMPS)/ldpc_engine.eco_2_extract_final
eco-engine-3: $(STAMPS)/ldpc_engine.eco_3_port_final
eco-engine-4: $(STAMPS)/ldpc_engine.eco_4_hold_final
eco-engine-5: $(STAMPS)/ldpc_engine.eco_5_hold_final
eco-engine-6: $(STAMPS)/ldpc_engine.eco_6_slew_final
eco-top:    $(call final_stamp,ldpc_dec)

# ============================================================================
# Checks
# ============================================================================

CHECK_FLOORPLAN = $(call orfs_run,$(1),tools/check_floorplan.tcl,check_floorplan) \
                  ODB_FILE=$(2) CHECK_LEVEL=$(1)

.PHONY: check-engine check-top check-floorplan-case ci-flow
check-engine: $(STAMPS)/ldpc_engine.place
	$(call CHECK_FLOORPLAN,ldpc_engine,$(call results,ldpc_engine)/3_place.odb)

check-top: $(STAMPS)/ldpc_dec.place
	$(call CHECK_FLOORPLAN,ldpc_dec,$(call results,ldpc_dec)/3_place.odb)

# The bad floorplan must be rejected, and for each of its three planted
# faults: the recipe fails unless the checker reports all of them.
check-floorplan-case: $(STAMPS)/ldpc_engine.place
	@mkdir -p $(WORK_HOME)/cases
	$(call orfs_run,ldpc_engine,tests/cases/floorplan_bad.tcl,floorplan_bad) \
	  ODB_FILE=$(call results,ldpc_engine)/3_place.odb BAD_ODB=$(WORK_HOME)/cases/floorplan_bad.odb
	if $(call CHECK_FLOORPLAN,ldpc_engine,$(WORK_HOME)/cases/floorplan_bad.odb) > $(WORK_HOME)/cases/floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-case: the bad floorplan was accepted"; exit 1; \
	fi
	grep -E "^MISS" $(WORK_HOME)/cases/floorplan_bad.log
	grep -q "^MISS  SRAM macros R0 or MY" $(WORK_HOME)/cases/floorplan_bad.log
	grep -q "^MISS  .* on the east edge" $(WORK_HOME)/cases/floorplan_bad.log
	grep -q "^MISS  keep-outs" $(WORK_HOME)/cases/floorplan_bad.log
	@echo "check-floorplan-case: the bad floorplan was rejected for all three faults"

# CI: the engine through placement, then the log and database checks.
ci-flow: $(STAMPS)/ldpc_engine.place
	$(call orfs_run,ldpc_engine,flow/common/ci_checks.tcl,ci_checks) \
	  ODB_FILE=$(call results,ldpc_engine)/3_place.odb
	$(call CHECK_FLOORPLAN,ldpc_engine,$(call results,ldpc_engine)/3_place.odb)

# ============================================================================
# Timing methodology
# ============================================================================
#
# Flat timing of the decoder with its engines, the layer RC fit on the
# routed engine and the stage margins. Logs and reports go to build/timing.

TIMING_DIR   := $(CURDIR)/build/timing
TIMING_CORES := 4
STA_EXE      := $(shell command -v sta)

# A project script in a level's flow set-up, with its log under build/timing:
# $(call timing_run,LEVEL,SCRIPT,LOG_NAME[,EXECUTABLE]) followed by NAME=VALUE settings
timing_run = $(call orfs,$(1)) NUM_CORES=$(TIMING_CORES) $(if $(4),OPENROAD_EXE=$(4)) \
               LOG_DIR=$(TIMING_DIR)/logs REPORTS_DIR=$(TIMING_DIR) OBJECTS_DIR=$(TIMING_DIR)/objects \
               RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) run

# FLAT_STAGE=final reads both levels' 6_final.v and SPEF; FLAT_STAGE=place
# reads netlists written from 3_place.odb, without parasitics, and
# FLAT_DESIGN=ldpc_engine times the engine alone. The SPEF of a corner is
# signoff's extraction once a full run has made it, else the flow's, which
# serves both corners because ASAP7 has one set of extraction rules.
FLAT_STAGE  ?= final
FLAT_DESIGN ?= ldpc_dec
FLAT_DIR    := $(TIMING_DIR)/flat
FLAT_LEVELS := $(if $(filter ldpc_dec,$(FLAT_DESIGN)),ldpc_engine ldpc_dec,ldpc_engine)
FLAT_CASES  := $(FLAT_DIR)/cases

flat_netlist = $(if $(filter final,$(FLAT_STAGE)),$(call final_dir,$(1))/6_final.v,$(FLAT_DIR)/$(1)_3_place.v)
signoff_corner.slow = SS
signoff_corner.fast = FF
flat_spef    = $(firstword $(wildcard $(CURDIR)/build/signoff/$(1)/parasitics/$(signoff_corner.$(2)).spef) $(call final_dir,$(1))/6_final.spef)

# The top's port budgets count from the mean clock arrival at the top's own
# registers, as its sign-off and its hand-off SDC take them. Read on the
# flat design, the project SDC counts the engines' registers too, which on
# R32 moved the reference 135 ps earlier at SS and failed hold at the top's
# input ports that its sign-off passes. The routed flat run therefore reads
# the top's SDC as the hand-off writes it, resolved on the top's own final
# database with plain budgets and reference registers.
FLAT_TOP_SDC := $(FLAT_DIR)/ldpc_dec_func.sdc
flat_sdc      = $(if $(and $(filter final,$(FLAT_STAGE)),$(filter ldpc_dec,$(1))),$(FLAT_TOP_SDC),$(CURDIR)/constraints/$(1).sdc)

$(FLAT_TOP_SDC): $(call final_stamp,ldpc_dec) flow/common/handoff_sdc.tcl constraints/ldpc_dec.sdc $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(FLAT_DIR)
	$(call timing_run,ldpc_dec,flow/common/handoff_sdc.tcl,flat_sdc) RESULTS_DIR=$(call final_dir,ldpc_dec) \
	  HANDOFF_MODE=func HANDOFF_SDC=$@ HANDOFF_LIBERTY=$(HANDOFF_LIBERTY)
	test -s $@

# $(call flat_corner,CORNER,DESIGN,NETLISTS,TOP_SPEF,LOG_NAME)
flat_corner = $(call timing_run,ldpc_engine,tools/flat_timing.tcl,$(5),$(STA_EXE)) \
                FLAT_CORNER=$(1) FLAT_STAGE=$(FLAT_STAGE) FLAT_DESIGN=$(2) \
                FLAT_SDC=$(call flat_sdc,$(2)) FLAT_NETLISTS="$(3)" \
                FLAT_ENGINES="$(if $(filter ldpc_dec,$(2)),u_engine_0 u_engine_1 u_engine_2 u_engine_3)" \
                FLAT_EXTRA_LIBS=$(PLATFORM_LIB_DIR)/fakeram7_256x256.lib \
                FLAT_TOP_SPEF=$(4) FLAT_ENGINE_SPEF=$(call flat_spef,ldpc_engine,$(1)) \
                FLAT_REPORT=$(FLAT_DIR)/$(2)_$(FLAT_STAGE)_$(1).txt

PLATFORM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(FLAT_DIR)/%_3_place.v: $(STAMPS)/%.place
	@mkdir -p $(FLAT_DIR)
	echo "read_db $(call results,$*)/3_place.odb; write_verilog $@" | openroad -no_init -no_splash -threads 1
	test -s $@

.PHONY: flat-timing flat-timing-case
flat-timing: $(if $(filter place,$(FLAT_STAGE)),$(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)))) \
             $(filter-out $(CURDIR)/constraints/%,$(call flat_sdc,$(FLAT_DESIGN)))
	@mkdir -p $(FLAT_DIR)
	$(call flat_corner,slow,$(FLAT_DESIGN),$(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level))),$(call flat_spef,$(FLAT_DESIGN),slow),flat_slow)
	$(call flat_corner,fast,$(FLAT_DESIGN),$(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level))),$(call flat_spef,$(FLAT_DESIGN),fast),flat_fast)

# The engine alone, once with a cell that no library holds and, when routed,
# once with a net cut from its SPEF: each run must fail for its fault.
flat-timing-case: $(call flat_netlist,ldpc_engine)
	tests/cases/timing_bad_inputs.sh $< $(if $(filter final,$(FLAT_STAGE)),$(call flat_spef,ldpc_engine,slow),-) $(FLAT_CASES)
	if $(call flat_corner,slow,ldpc_engine,$(FLAT_CASES)/unlinked.v,$(call flat_spef,ldpc_engine,slow),flat_case_unlinked) \
	     > $(FLAT_CASES)/unlinked.log 2>&1; then \
	  echo "flat-timing-case: an unlinked cell was accepted"; exit 1; \
	fi
	grep "^FLAT FAIL: 1 unlinked instances" $(FLAT_CASES)/unlinked.log
	if [ $(FLAT_STAGE) = final ]; then \
	  if $(call flat_corner,slow,ldpc_engine,$<,$(FLAT_CASES)/cut.spef,flat_case_cut) > $(FLAT_CASES)/cut.log 2>&1; then \
	    echo "flat-timing-case: a net without parasitics was accepted"; exit 1; \
	  fi; \
	  grep "^FLAT FAIL: 1 loaded drivers without parasitics" $(FLAT_CASES)/cut.log; \
	fi

# The fit takes the estimate from the flow's global route (5_1_grt.odb) and
# the reference from extraction of the routed engine, which has the same
# netlist. It writes flow/common/layer_rc.tcl, and fails while the RC in use
# misses requirement 4 (the file is written anyway).
RC_FIT_DIR  := $(TIMING_DIR)/rc_fit
RC_FIT_SPEF := $(RC_FIT_DIR)/5_route.spef

$(RC_FIT_SPEF): $(STAMPS)/ldpc_engine.route
	@mkdir -p $(RC_FIT_DIR)
	echo "read_db $(call results,ldpc_engine)/5_route.odb; define_process_corner -ext_model_index 0 X; \
	      extract_parasitics -ext_model_file $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules; write_spef $@" \
	  | openroad -no_init -no_splash -threads $(TIMING_CORES)
	test -s $@

.PHONY: rc-fit rc-fit-case
rc-fit: $(RC_FIT_SPEF)
	$(call timing_run,ldpc_engine,tools/rc_fit.tcl,rc_fit) \
	  RC_FIT_ODB=$(call results,ldpc_engine)/5_1_grt.odb RC_FIT_SPEF=$(RC_FIT_SPEF) \
	  RC_FIT_DIR=$(RC_FIT_DIR) RC_FIT_LAYER_FILE=$(CURDIR)/flow/common/layer_rc_fitted.tcl

# The fit must refuse layer RC without the engine's layers, and a SPEF that
# leaves a net of the database without parasitics.
rc-fit-case: $(RC_FIT_SPEF)
	@mkdir -p $(RC_FIT_DIR)/cases
	tests/cases/timing_bad_inputs.sh - $(RC_FIT_SPEF) $(RC_FIT_DIR)/cases
	if $(call timing_run,ldpc_engine,tools/rc_fit.tcl,rc_fit_case_layers) \
	     LAYER_PARASITICS_FILE=$(CURDIR)/tests/cases/rc_fit_bad_layer_rc.tcl \
	     RC_FIT_ODB=$(call results,ldpc_engine)/5_1_grt.odb RC_FIT_SPEF=$(RC_FIT_SPEF) \
	     RC_FIT_DIR=$(RC_FIT_DIR)/cases RC_FIT_LAYER_FILE=$(RC_FIT_DIR)/cases/layer_rc.tcl \
	     > $(RC_FIT_DIR)/cases/layers.log 2>&1; then \
	  echo "rc-fit-case: layer RC without M4 to M6 was accepted"; exit 1; \
	fi
	grep "^RC FIT FAIL: .* lacks the layers" $(RC_FIT_DIR)/cases/layers.log
	if $(call timing_run,ldpc_engine,tools/rc_fit.tcl,rc_fit_case_spef) \
	     RC_FIT_ODB=$(call results,ldpc_engine)/5_1_grt.odb RC_FIT_SPEF=$(RC_FIT_DIR)/cases/cut.spef \
	     RC_FIT_DIR=$(RC_FIT_DIR)/cases RC_FIT_LAYER_FILE=$(RC_FIT_DIR)/cases/layer_rc.tcl \
	     > $(RC_FIT_DIR)/cases/spef.log 2>&1; then \
	  echo "rc-fit-case: a SPEF with a net missing was accepted"; exit 1; \
	fi
	grep "^RC FIT FAIL: .* drivers of 5_1_grt.odb without parasitics" $(RC_FIT_DIR)/cases/spef.log

# Requirement 5 on the engine: each stage's WNS less its margin against
# the sign-off slack of build/signoff/ldpc_engine.
.PHONY: stage-margins stage-margins-case
stage-margins:
	python3 tools/stage_margins.py --level ldpc_engine

stage-margins-case:
	tests/cases/stage_margins_bad.sh

# ============================================================================
# Pictures
# ============================================================================

IMAGES           := $(WORK_HOME)/images
ENGINE_ROUTE_ODB ?= $(call final_dir,ldpc_engine)/6_final.odb
TOP_ROUTE_ODB    ?= $(call final_dir,ldpc_dec)/6_final.odb

# OpenROAD with -gui always exits with status 0, so the picture is drawn
# into a new file and a missing or empty one fails the rule.
# $(call image,ODB,PNG,WIDTH,VIEW[,SETTINGS])
image = mkdir -p $(dir $(2)) && rm -f $(2:.png=.new.png) && echo 1000 > /proc/self/oom_score_adj && \
        $(5) QT_QPA_PLATFORM=offscreen ODB_FILE=$(1) IMAGE_FILE=$(2:.png=.new.png) IMAGE_WIDTH=$(3) \
        IMAGE_VIEW=$(4) openroad -gui -threads 1 -no_splash flow/common/image.tcl && \
        test -s $(2:.png=.new.png) && mv $(2:.png=.new.png) $(2)

# The routed pictures are the README's and are written into runs/img.
.PHONY: images
images:
	$(call image,$(call results,ldpc_engine)/3_place.odb,$(IMAGES)/ldpc_engine_3_place.png,1200,placed)
	$(call image,$(call results,ldpc_dec)/3_place.odb,$(IMAGES)/ldpc_dec_3_place.png,1200,placed)
	$(call image,$(ENGINE_ROUTE_ODB),runs/img/engine_route.png,700,routed)
	$(call image,$(TOP_ROUTE_ODB),runs/img/top_route.png,800,routed,\
	  IMAGE_LABELS='u_engine_*' IMAGE_BUS_PORTS='ds_*' IMAGE_SIDE_PORTS='sb_* dec_* cfg_*')

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK_HOME) $(TECH_DIR)
