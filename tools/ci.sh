#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
CI_DIR=build/ci
FLOW_CORES=${FLOW_CORES:-6}
DEC_CORES=${DEC_CORES:-6}
CHECK_CORES=${CHECK_CORES:-3}
rm -rf "$CI_DIR"
mkdir -p "$CI_DIR"

# Every check, in the order of the summary
checks=(
  generated_code model_selftest model_rules model_rules_bad_case
  signoff_dec_function signoff_engine_function four_state hazard reset_edges reset_edges_bad_case
  flat_slack_bad_case view_limits_bad_case
  flow_engine_place reset_structure reset_structure_bad_case floorplan_bad_case library library_bad_case early_dec
  scan_shift_engine scan_shift_bad_case early_engine
)

# Run one named check; its output goes to build/ci/NAME.log and its verdict
# to build/ci/NAME.result.
check() {
  local name=$1
  shift
  local start=$SECONDS
  local line
  if "$@" > "$CI_DIR/$name.log" 2>&1; then
    line="PASS  $name ($((SECONDS - start)) s)"
  else
    line="FAIL  $name ($((SECONDS - start)) s), see $CI_DIR/$name.log"
  fi
  echo "$line" > "$CI_DIR/$name.result"
  echo "$line"
}

# A signoff run passes on SIGNOFF PARTIAL or OPEN with exit 0.
signoff_check() {
  local config=$1
  local out=$2
  local cores=$3
  shift 3
  signoff run "$config" -j "$cores" --out "$out" "$@"
}

# ============================================================================
# Lanes
# ============================================================================
#
# Four lanes run side by side, within the machine's 15 cores:
#   flow      engine through global placement (FLOW_CORES), then its CI
#             checks beside the engine's views and the top's synthesis, and
#             the checks that read them
#   scan      from the engine's placement on: scan shift and early sign-off
#             of the engine (CHECK_CORES)
#   function  the top's function checks with mutants (DEC_CORES)
#   rtl       the model, the RTL simulations and the engine's function
#             checks (CHECK_CORES)
# Every make call stays in the flow lane, because two make processes at once
# would both rewrite the input digests and the technology set-up.

generated_code_matches() {
  mkdir -p "$CI_DIR/gen" &&
    python3 tools/gen_code.py --rtl "$CI_DIR/gen" > "$CI_DIR/gen.txt" &&
    diff -q "$CI_DIR/gen/ldpc_code_pkg.sv" rtl/ldpc_code_pkg.sv &&
    diff -q "$CI_DIR/gen/ldpc_schedule_rom.sv" rtl/ldpc_schedule_rom.sv
}

# The placed engine is marked, so that the scan lane can start while the
# flow lane goes on with the top's synthesis.
flow_engine_place() {
  make place-engine NUM_CORES="$FLOW_CORES" ENGINE_VIEW_STAGE=3_place || return 1
  touch "$CI_DIR/engine_placed"
  make -j2 ci-flow synth-top NUM_CORES="$((FLOW_CORES / 2))" ENGINE_VIEW_STAGE=3_place
}

# The make rule looks for three of the planted faults, and the SLVT share
# is the fourth.
floorplan_case() {
  make check-floorplan-case NUM_CORES="$FLOW_CORES" ENGINE_VIEW_STAGE=3_place &&
    grep "^MISS  SLVT" build/flow/cases/floorplan_bad.log
}

# Waits for the engine's placement, or for the flow check to end without it.
engine_placed() {
  until [[ -e $CI_DIR/engine_placed || -e $CI_DIR/flow_engine_place.result ]]; do
    sleep 10
  done
}

lane_flow() {
  check flow_engine_place flow_engine_place
  check reset_structure python3 tests/reset_structure.py
  check reset_structure_bad_case python3 tests/cases/reset_structure_bad.py
  check floorplan_bad_case floorplan_case
  check library make --no-print-directory check-library
  check library_bad_case make --no-print-directory check-library-case
  check early_dec signoff_check signoff/ldpc_dec.toml "$CI_DIR/early_dec" "$CHECK_CORES" \
    --early build/flow/ldpc_dec/results/1_synth.v
}

lane_scan() {
  engine_placed
  check scan_shift_engine bash tests/scan_shift.sh ldpc_engine
  check scan_shift_bad_case bash tests/cases/scan_bad_links.sh
  check early_engine signoff_check signoff/ldpc_engine.toml "$CI_DIR/early_engine" "$CHECK_CORES" \
    --early build/flow/ldpc_engine/results/3_place.odb
}

lane_function() {
  check signoff_dec_function signoff_check signoff/ldpc_dec.toml "$CI_DIR/so_dec" "$DEC_CORES" \
    --only lock,design,bench,coverage,mutants
}

lane_rtl() {
  check generated_code generated_code_matches
  check model_selftest python3 -m model.selftest
  check model_rules python3 tests/model_rules.py
  check model_rules_bad_case python3 tests/model_rules.py --bad
  check four_state bash tests/four_state.sh
  check hazard bash tests/run_hazard.sh
  check reset_edges env JOBS="$CHECK_CORES" bash tests/reset_edges.sh
  check reset_edges_bad_case env JOBS="$CHECK_CORES" bash tests/cases/reset_edges_bad.sh
  check flat_slack_bad_case bash tests/cases/flat_slack_bad.sh
  check view_limits_bad_case bash tests/cases/view_limits_bad.sh
  check signoff_engine_function signoff_check signoff/ldpc_engine.toml "$CI_DIR/so_engine" "$CHECK_CORES" \
    --only lock,design,bench,coverage,mutants
}

lane_flow &
lane_scan &
lane_function &
lane_rtl &
wait

# ============================================================================
# Summary
# ============================================================================

passed=0
failed=0
failures=()
for name in "${checks[@]}"; do
  if grep -q '^PASS' "$CI_DIR/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

# A check that ran but is missing from the list fails the run.
for result in "$CI_DIR"/*.result; do
  name=$(basename "$result" .result)
  if [[ " ${checks[*]} " != *" $name "* ]]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ran but is not in the summary's list"
  fi
done

echo
for name in "${failures[@]}"; do
  if [[ -e $CI_DIR/$name.result ]]; then
    cat "$CI_DIR/$name.result"
    tail -n 15 "$CI_DIR/$name.log" | sed 's/^/      /'
  else
    echo "FAIL  $name did not run"
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
