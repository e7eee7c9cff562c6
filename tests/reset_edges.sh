#!/usr/bin/env bash
# ============================================================================
# reset_edges.sh
# Reset runs with internal resets held to clock edges
# ============================================================================
# Usage: [OUT=DIR] [JOBS=N] tests/reset_edges.sh [FILE ...]   (each FILE stands in for the RTL of its module)

set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/reset_edges}
jobs=${JOBS:-4}
runs=("test=reset_core" "test=reset_ds" "test=reset_cfg" "test=reset_all +seed=3")
mkdir -p "$out"

fail() {
  echo "0 passed, 1 failed ($*)"
  exit 1
}

files=$(python3 -c 'import json; d = json.load(open("designs/ldpc_dec.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  || fail "designs/ldpc_dec.json"
for file in "$@"; do
  name=rtl/$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$file" | head -n 1).sv
  [[ " $files " == *" $name "* ]] || fail "no $name to replace"
  files=${files//$name/$file}
done

# bench with the edge checker bound into the design
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module ldpc_dec_tb --Mdir "$out/obj" -o bench -j "$jobs" models/*.sv $files \
  tests/reset_edges_check.sv > "$out/build.log" 2>&1 || fail "build, see $out/build.log"

# Every synchroniser and engine reset register must have moved, and only on
# its own clock edge.
passed=0
failed=0
for run in "${runs[@]}"; do
  log=$out/${run//[ +=]/_}.log
  # shellcheck disable=SC2086
  "$out/obj/bench" +${run} +period_ns=1 > "$log" 2>&1
  checkers=$(grep -c '^RESET EDGES .*: [1-9][0-9]* changes, 0 off the clock edge$' "$log")
  off_edge=$(grep -c 'off the clock edge, last clock edge' "$log")
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [ "$checkers" -eq 7 ]; then
    passed=$((passed + 1))
    echo "PASS  $run: 7 reset registers changed only on clock edges"
  else
    failed=$((failed + 1))
    echo "FAIL  $run: $checkers of 7 reset registers clean, $off_edge changes off an edge, see $log"
    grep -m 3 -E 'off the clock edge|BENCH FAIL|ERROR' "$log" | sed 's/^/      /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
