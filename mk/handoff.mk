# ============================================================================
# handoff.mk
# Hand-off views of both levels (included by the Makefile)
# ============================================================================

# make handoff brings both levels to GDS and then runs handoff-views, which
# reads only the final databases and can be run on its own.
# HANDOFF_SOURCE.LEVEL=DIR takes a level's 6_final files from DIR instead of
# the results of the level's last ECO round.

HANDOFF           := $(CURDIR)/build/handoff
HANDOFF_CORES     := 4
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := slow typical fast
HANDOFF_SIGNOFF   := $(CURDIR)/build/signoff
HANDOFF_PYTHON    := $(or $(PYTHON_EXE),python3)

handoff_source = $(or $(HANDOFF_SOURCE.$(1)),$(call final_dir,$(1)))

# A project script in a level's flow set-up, on the hand-off's database and
# with its log under build/handoff/logs. The top reads the engine by the
# engine's hand-off views, so the engine is always handed off first.
# $(call handoff_run,LEVEL,SCRIPT,LOG_NAME[,EXECUTABLE]) followed by NAME=VALUE settings
handoff_run = $(call orfs,$(1)) NUM_CORES=$(HANDOFF_CORES) $(if $(4),OPENROAD_EXE=$(4)) \
                RESULTS_DIR=$(call handoff_source,$(1)) ENGINE_VIEWS=$(HANDOFF)/ldpc_engine \
                HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) \
                LOG_DIR=$(HANDOFF)/logs/$(1) REPORTS_DIR=$(HANDOFF)/logs/$(1) OBJECTS_DIR=$(HANDOFF)/objects/$(1) \
                RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) run

# ============================================================================
# Clock-gate Liberty
# ============================================================================

# OpenSTA passes no clock edge through an ICG whose CLK to GCLK arc has a
# when condition and whose SE is held at 1, so in shift mode every register
# behind a clock gate would be untimed and left out of the mean clock
# arrival. The SDC sessions and the check read run-time copies of the kit's
# sequential Liberty without that condition, as the sign-off timing does.
HANDOFF_LIBERTY  := $(HANDOFF)/liberty
HANDOFF_SEQ_LIBS := $(addprefix $(HANDOFF_LIBERTY)/,$(notdir \
                      $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)))

$(HANDOFF_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(HANDOFF_LIBERTY)
	awk '/^ *cell *\(/ { icg = ($$0 ~ /cell *\( *"?ICG/) } \
	     icg && /timing_type *: *combinational_fall *;/ { fall = 1; print; next } \
	     fall && /when *: *"\(ENA\) \+ \(!ENA \* SE\)" *;/ { fall = 0; removed++; next } \
	     { fall = 0; print } \
	     END { if (!removed) { print "no ICG condition in $<" > "/dev/stderr"; exit 1 } }' $< > $@.new
	mv $@.new $@

# ============================================================================
# Views
# ============================================================================

# Each level gets these files in build/handoff/LEVEL:
#   LEVEL.gds            the flow's GDS, the top's with the engine's merged in
#   LEVEL.lef            abstract from flow/common/views.tcl
#   LEVEL_CORNER.lib     timing model of one corner, one session a corner
#   LEVEL.v              final netlist
#   LEVEL_CORNER.spef    the flow's extraction of the final database
#   LEVEL_MODE.sdc       stand-alone constraints of one mode
#   timing_check.txt     hand-off slack against sign-off's
# ASAP7 has one set of extraction rules, so the three SPEF files are the
# same extraction, as in the sign-off timing.
# $(call handoff_views,LEVEL)
define handoff_views
rm -rf $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
mkdir -p $(HANDOFF)/$(1)
cp $(call handoff_source,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(call handoff_source,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
for corner in $(HANDOFF_CORNERS); do \
  cp $(call handoff_source,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
done
for corner in $(HANDOFF_CORNERS); do \
  $(call handoff_run,$(1),flow/common/views.tcl,views_$$corner) \
    VIEW_STAGE=6_final VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF)/$(1) VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW); \
done
for mode in $(HANDOFF_MODES); do \
  $(call handoff_run,$(1),flow/common/handoff_sdc.tcl,sdc_$$mode) \
    HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$$mode.sdc; \
done
endef

# ============================================================================
# Timing check
# ============================================================================

# Each hand-off SDC is read into a fresh sta session with the hand-off
# netlist, SPEF and Liberty, one mode and corner a session, and its worst
# setup and hold slack must lie within HANDOFF_TOLERANCE ps of sign-off's
# for that mode and corner. Sign-off's figures must be of the same database.
# The tolerance allows for the reference register: the hand-off SDC holds
# the one nearest the mean clock arrival at all three corners together,
# where sign-off takes the nearest at each corner alone. That moved the
# engine's port paths by up to 3.9 ps (run R13, shift mode, slow corner).
HANDOFF_TOLERANCE := 5.0

# The timer runs on one thread: with four threads it aborted once in four
# runs of the same session on the engine.
# $(call handoff_timing,LEVEL,MODE,CORNER,SDC,REPORT,LOG_NAME)
handoff_timing = $(call handoff_run,$(1),tools/handoff_check.tcl,$(6),$(STA_EXE)) NUM_CORES=1 \
                   HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) \
                   HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)/$(1) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
                   HANDOFF_REPORT=$(5)

# $(call handoff_check,LEVEL)
define handoff_check
database=$$(sha256sum < $(call handoff_source,$(1))/6_final.odb | cut -c1-64); \
if ! grep -q "6_final.odb\": \"$$database\"" $(HANDOFF_SIGNOFF)/$(1)/report.json; then \
  echo "HANDOFF FAIL: $(HANDOFF_SIGNOFF)/$(1)/report.json is not of $(call handoff_source,$(1))/6_final.odb"; \
  exit 1; \
fi
rm -rf $(HANDOFF)/$(1)/check
mkdir -p $(HANDOFF)/$(1)/check
failed=0; \
for mode in $(HANDOFF_MODES); do \
  for corner in $(HANDOFF_CORNERS); do \
    $(call handoff_timing,$(1),$$mode,$$corner,$(HANDOFF)/$(1)/$(1)_$$mode.sdc,$(HANDOFF)/$(1)/check/$${mode}_$$corner.txt,check_$${mode}_$$corner) \
      || failed=$$((failed + 1)); \
  done; \
done; \
{ echo "hand-off timing of $(1) against sign-off, tolerance $(HANDOFF_TOLERANCE) ps"; \
  grep -h "^HANDOFF $(1) " $(HANDOFF)/logs/$(1)/check_*.log; } > $(HANDOFF)/$(1)/timing_check.txt; \
cat $(HANDOFF)/$(1)/timing_check.txt; \
if [ $$failed -ne 0 ]; then echo "HANDOFF FAIL: $$failed sessions of $(1) failed"; exit 1; fi
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: handoff handoff-views handoff-check handoff-case
handoff: $(call final_stamp,ldpc_engine) $(ENGINE_VIEWS)/ldpc_engine.lef $(call final_stamp,ldpc_dec)
	$(MAKE) handoff-views

handoff-views: $(HANDOFF_SEQ_LIBS)
	$(call handoff_views,ldpc_engine)
	$(call handoff_views,ldpc_dec)
	$(HANDOFF_PYTHON) tools/handoff_gds.py $(HANDOFF)/ldpc_dec/ldpc_dec.gds $(HANDOFF)/ldpc_engine/ldpc_engine.gds
	$(MAKE) handoff-check

handoff-check: $(HANDOFF_SEQ_LIBS)
	$(call handoff_check,ldpc_engine)
	$(call handoff_check,ldpc_dec)

# The check must reject the engine's functional SDC with the budget of
# ld_data[128] raised by 50 ps, at the slow corner, and the project SDC
# itself, which sources the sign-off helper.
HANDOFF_CASE := $(HANDOFF)/cases

handoff-case: $(HANDOFF_SEQ_LIBS)
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)
	tests/cases/handoff_sdc_bad.sh $(HANDOFF)/ldpc_engine/ldpc_engine_func.sdc $(HANDOFF_CASE)/ldpc_engine_func.sdc
	if $(call handoff_timing,ldpc_engine,func,slow,$(HANDOFF_CASE)/ldpc_engine_func.sdc,$(HANDOFF_CASE)/budget.txt,case_budget) \
	     > $(HANDOFF_CASE)/budget.log 2>&1; then \
	  echo "handoff-case: an SDC with a changed port budget was accepted"; exit 1; \
	fi
	grep "^HANDOFF FAIL: setup of ldpc_engine, func, slow" $(HANDOFF_CASE)/budget.log
	if $(call handoff_timing,ldpc_engine,func,slow,$(CURDIR)/constraints/ldpc_engine.sdc,$(HANDOFF_CASE)/project.txt,case_project) \
	     > $(HANDOFF_CASE)/project.log 2>&1; then \
	  echo "handoff-case: the project SDC was accepted as a hand-off SDC"; exit 1; \
	fi
	grep "^HANDOFF FAIL: ldpc_engine.sdc reads another file" $(HANDOFF_CASE)/project.log
	grep "^HANDOFF FAIL: ldpc_engine.sdc calls the sign-off helper" $(HANDOFF_CASE)/project.log
	@echo "handoff-case: the changed budget and the project SDC were rejected"
