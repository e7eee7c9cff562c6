# ============================================================================
# signoff.mk
# The sign-off run of both levels (included by the Makefile)
# ============================================================================

# make -j2 signoff builds both levels to GDS, runs the sign-off command on
# each with --record, then the project's own checks on the final results,
# and ends with one line per check. Every check runs when another fails; the
# target fails unless both levels give SIGNOFF PASS and every check passes.
# make -j2 signoff-checks runs the project's checks alone on the results as
# they are, without the flows or the sign-off runs.
#
# Schedule of make -j2 signoff from a clean checkout, in hours. Flow times
# are those of runs R13 and R16, and check times those of signoff-checks on
# their results. The top's sign-off at -j 10 is an estimate from its DRC in
# R16 (673 windows, 444 minutes of klayout at -j 6, the first window after
# 19 minutes).
#
#   Start  First job                            Second job
#   0:00   engine flow to GDS            2:35   four-state                   0:01
#   2:35   engine views                  0:04   engine sign-off, -j 6        0:35
#   2:39   top flow to GDS               1:55   engine scan shift            0:02
#                                               engine floorplan check       0:01
#                                               engine stage margins         0:01
#   4:34   top sign-off, -j 10           1:05   top scan shift               0:06
#                                               top floorplan check          0:01
#                                               flat timing                  0:12
#                                               RC fit                       1:00
#   5:53   top stage margins and the summary, about six hours in all
#
# Only one detailed route runs at a time: the top's flow needs the engine's
# views from its final stage. The top's detailed route also waits for the
# engine's sign-off, whose timing sessions and DRC beside 35 GB of router
# could run the machine out of memory. The RC fit writes the fitted layer
# RC (flow/common/layer_rc_fitted.tcl) that every flow step reads, so it
# waits for the top's final stage. Flat timing reads the flow's SPEF, not
# the sign-off run's, and so runs beside the top's sign-off.

# Each stage's ORFS call names its goals in order (clean_floorplan, then
# floorplan), and a sub-make inherits -j from make -j2, which would run them
# at once. Every sub-make therefore runs one recipe at a time.
MAKE := $(MAKE) -j1

SIGNOFF_ENGINE_CORES ?= 6
SIGNOFF_TOP_CORES    ?= 10
CHECK_RESULTS        := $(CURDIR)/build/checks/signoff

SIGNOFF_LEVELS := signoff-engine signoff-top
PROJECT_CHECKS := four-state scan-shift-engine check-engine-final stage-margins \
                  scan-shift-top check-top-final flat-slack rc-fit-final stage-margins-top

# ============================================================================
# Checks
# ============================================================================
#
# Each check is one command, run by its own target (make four-state) or by
# the whole run. Only the RC fit calls make again: two makes of the project
# at once would both run the technology set-up into build/tech.new.

# The top's check 'levels' reads the engine's run in build/signoff/ldpc_engine,
# so both runs keep the default --out. A run passes on SIGNOFF PASS alone.
# $(call signoff_level,NAME,CORES[,MORE_FLAGS])
signoff_level = signoff run signoff/$(1).toml -D final=$(call final_dir,$(1)) $(3) --record -j $(2) && \
                python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
                  build/signoff/$(1)/report.json

# $(call floorplan_final,LEVEL)
floorplan_final = $(call orfs_run,$(1),tools/check_floorplan.tcl,check_floorplan_final) \
                  ODB_FILE=$(call final_dir,$(1))/6_final.odb CHECK_LEVEL=$(1)

# Flat timing as make flat-timing runs it, each corner's report then held to
# zero slack.
flat_netlists = $(foreach level,ldpc_engine ldpc_dec,$(call flat_netlist,$(level)))
flat_reports  = $(FLAT_DIR)/ldpc_dec_$(FLAT_STAGE)_slow.txt $(FLAT_DIR)/ldpc_dec_$(FLAT_STAGE)_fast.txt

check.signoff-engine     = $(call signoff_level,ldpc_engine,$(SIGNOFF_ENGINE_CORES))
check.signoff-top        = $(call signoff_level,ldpc_dec,$(SIGNOFF_TOP_CORES),-D engine=$(call final_dir,ldpc_engine) -D views=$(ENGINE_VIEWS))
check.four-state         = bash tests/four_state.sh
scan_finals              = SCAN_FINAL_ldpc_engine=$(call final_dir,ldpc_engine) SCAN_FINAL_ldpc_dec=$(call final_dir,ldpc_dec)
check.scan-shift-engine  = SCAN_STAGE=6_final $(scan_finals) bash tests/scan_shift.sh ldpc_engine
check.scan-shift-top     = SCAN_STAGE=6_final $(scan_finals) bash tests/scan_shift.sh ldpc_dec
check.check-engine-final = $(call floorplan_final,ldpc_engine)
check.check-top-final    = $(call floorplan_final,ldpc_dec)
check.stage-margins      = python3 tools/stage_margins.py --level ldpc_engine
check.stage-margins-top  = python3 tools/stage_margins.py --level ldpc_dec
check.flat-slack         = mkdir -p $(FLAT_DIR) && rm -f $(flat_reports) $(FLAT_TOP_SDC) && \
                           $(CHECK_MAKE) $(FLAT_TOP_SDC) && \
                           $(call flat_corner,slow,ldpc_dec,$(flat_netlists),$(call flat_spef,ldpc_dec,slow),flat_slow) && \
                           $(call flat_corner,fast,ldpc_dec,$(flat_netlists),$(call flat_spef,ldpc_dec,fast),flat_fast) && \
                           python3 tools/flat_slack.py $(flat_reports)

# The fit on the engine as routed: an extraction older than the routed
# database is made again, and the flow's stamps are not looked at.
check.rc-fit-final       = { [ $(RC_FIT_SPEF) -nt $(call results,ldpc_engine)/5_route.odb ] || rm -f $(RC_FIT_SPEF); } && \
                           $(CHECK_MAKE) rc-fit -o $(STAMPS)/ldpc_engine.route

# make stage-margins is the Makefile's own.
CHECK_TARGETS := $(filter-out stage-margins,$(SIGNOFF_LEVELS) $(PROJECT_CHECKS))

.PHONY: $(CHECK_TARGETS) flat-slack-case
$(CHECK_TARGETS):
	$(check.$@)

flat-slack-case:
	bash tests/cases/flat_slack_bad.sh

# ============================================================================
# Results and summary
# ============================================================================

# Each result target runs one check, keeps its log, and writes a line with
# its verdict and the log's last line. It never fails itself, so that every
# check runs. CHECK_MAKE hides the recursion from make -n, which would
# otherwise run the RC fit.
RESULTS    := $(addprefix result.,$(SIGNOFF_LEVELS) $(PROJECT_CHECKS))
CHECK_MAKE  = $(MAKE) --no-print-directory

.PHONY: $(RESULTS)
$(RESULTS): result.%:
	@mkdir -p $(CHECK_RESULTS)
	@rm -f $(CHECK_RESULTS)/$*.result
	@echo "$* started"
	@start=$$(date +%s); \
	if ( $(check.$*) ) > $(CHECK_RESULTS)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	last=$$(grep -v -e '^make' -e '^ *$$' $(CHECK_RESULTS)/$*.log | tail -n 1 | cut -c 1-100); \
	printf '%-4s  %-18s %6d s  %s\n' $$verdict $* $$(( $$(date +%s) - start )) "$$last" | tee $(CHECK_RESULTS)/$*.result

# $(call summary,CHECKS): one line per check; a check without a result failed
summary = cd $(CHECK_RESULTS) && failed=0 && \
          echo && echo "Sign-off summary (logs in $(CHECK_RESULTS))" && \
          for check in $(1); do \
            if [ -s $$check.result ]; then cat $$check.result; else printf 'FAIL  %-18s        no result\n' $$check; fi; \
            grep -q '^PASS' $$check.result 2>/dev/null || failed=$$((failed + 1)); \
          done && \
          echo "$(words $(1)) checks, $$failed failed" && [ $$failed -eq 0 ]

.PHONY: signoff signoff-checks signoff-summary
signoff-checks: $(addprefix result.,$(PROJECT_CHECKS))
	@$(call summary,$(PROJECT_CHECKS))

signoff-summary:
	@$(call summary,$(SIGNOFF_LEVELS) $(PROJECT_CHECKS))

signoff: $(RESULTS)
	@$(call summary,$(SIGNOFF_LEVELS) $(PROJECT_CHECKS))

# The order of the whole run. These prerequisites hold only for the goal
# signoff, so that the checks can also run alone on the results as they are.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
result.signoff-engine result.scan-shift-engine result.check-engine-final: $(call final_stamp,ldpc_engine)
result.stage-margins: result.signoff-engine
$(STAMPS)/ldpc_dec.route: | result.signoff-engine
result.signoff-top: $(call final_stamp,ldpc_dec) result.signoff-engine
result.scan-shift-top result.check-top-final result.flat-slack result.rc-fit-final: $(call final_stamp,ldpc_dec)
result.stage-margins-top: result.signoff-top
endif
