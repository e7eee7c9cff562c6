#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
CI_DIR=build/ci
FLOW_CORES=${FLOW_CORES:-8}
CHECK_CORES=${CHECK_CORES:-6}
rm -rf "$CI_DIR"
mkdir -p "$CI_DIR"

passed=0
failed=0
failures=()

# Run one named check; its output goes to build/ci/NAME.log.
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$CI_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), see $CI_DIR/$name.log"
    tail -n 15 "$CI_DIR/$name.log" | sed 's/^/      /'
  fi
}

# A signoff run passes on SIGNOFF PARTIAL or OPEN with exit 0.
signoff_check() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" -j "$CHECK_CORES" --out "$out" "$@"
}

# ----------------------------------------------------------------------------
# Generated files and the model
# ----------------------------------------------------------------------------

generated_code_matches() {
  mkdir -p "$CI_DIR/gen" &&
    python3 tools/gen_code.py --rtl "$CI_DIR/gen" > "$CI_DIR/gen.txt" &&
    diff -q "$CI_DIR/gen/ldpc_code_pkg.sv" rtl/ldpc_code_pkg.sv &&
    diff -q "$CI_DIR/gen/ldpc_schedule_rom.sv" rtl/ldpc_schedule_rom.sv
}

check generated_code generated_code_matches
check model_selftest python3 -m model.selftest
check model_rules python3 tests/model_rules.py
check model_rules_bad_case python3 tests/model_rules.py --bad

# ----------------------------------------------------------------------------
# Engine through global placement and top synthesis on the placed engine's
# views, in the background
# ----------------------------------------------------------------------------

make ci-flow synth-top NUM_CORES="$FLOW_CORES" ENGINE_VIEW_STAGE=3_place > "$CI_DIR/flow.log" 2>&1 &
flow_pid=$!

# ----------------------------------------------------------------------------
# Function checks of both levels
# ----------------------------------------------------------------------------

check signoff_dec_function signoff_check signoff/ldpc_dec.toml "$CI_DIR/so_dec" \
  --only lock,design,bench,coverage,mutants
check signoff_engine_function signoff_check signoff/ldpc_engine.toml "$CI_DIR/so_engine" \
  --only lock,design,bench,coverage,mutants
check four_state bash tests/four_state.sh
check hazard bash tests/run_hazard.sh
check reset_edges bash tests/reset_edges.sh
check reset_edges_bad_case bash tests/cases/reset_edges_bad.sh

# ----------------------------------------------------------------------------
# Flow results, floorplan targets and early sign-off
# ----------------------------------------------------------------------------

flow_result() {
  wait "$flow_pid"
  local status=$?
  cat "$CI_DIR/flow.log"
  return $status
}

check flow_engine_place flow_result
check reset_structure python3 tests/reset_structure.py
check reset_structure_bad_case python3 tests/cases/reset_structure_bad.py
check floorplan_bad_case make check-floorplan-case
check scan_shift_engine bash tests/scan_shift.sh ldpc_engine
check scan_shift_bad_case bash tests/cases/scan_bad_links.sh
check early_engine signoff_check signoff/ldpc_engine.toml "$CI_DIR/early_engine" \
  --early build/flow/ldpc_engine/results/3_place.odb
check early_dec signoff_check signoff/ldpc_dec.toml "$CI_DIR/early_dec" \
  --early build/flow/ldpc_dec/results/1_synth.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
