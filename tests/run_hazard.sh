#!/usr/bin/env bash
# ============================================================================
# run_hazard.sh
# Testbench runs with a schedule ROM that forces stalls
# ============================================================================
# Usage: [CASES=DIR] tests/run_hazard.sh [ROM]   (default: the reversed in-layer order)

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/hazard
cases=${CASES:-tests/cases}
rom=${1:-$out/rtl/ldpc_schedule_rom.sv}
mkdir -p "$out/rtl"

fail() {
  echo "HAZARD FAIL: $*"
  exit 1
}

# reversed ROM
if [ $# -eq 0 ]; then
  python3 tools/gen_code.py --order reversed --rtl "$out/rtl" > "$out/gen_code.log" || fail "gen_code.py"
fi
[ -f "$rom" ] || fail "no ROM $rom"

# file lists
files=$(python3 -c 'import json; d = json.load(open("designs/ldpc_dec.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  || fail "designs/ldpc_dec.json"
hazard_files=${files//rtl\/ldpc_schedule_rom.sv/$rom}
[ "$hazard_files" != "$files" ] || fail "no schedule ROM in designs/ldpc_dec.json"

# build and run both
for variant in normal hazard; do
  list=$files
  [ $variant = hazard ] && list=$hazard_files
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module ldpc_dec_tb --Mdir "$out/$variant" -o bench -j 3 models/*.sv $list \
    > "$out/$variant.build.log" 2>&1 || fail "$variant build, see $out/$variant.build.log"

  for test in workload rotation; do
    log=$out/$variant.$test.log
    "$out/$variant/bench" +test=$test +cases="$cases" +period_ns=1 > "$log" 2>&1
    status=$?
    grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [ $status -eq 0 ] \
      || fail "$variant $test did not pass, see $log"
    sed -n "s/^run $test: .*, \([0-9]*\) ns$/\1/p" "$log" > "$out/$variant.$test.ns"
    echo "$variant $test: BENCH PASS, $(cat "$out/$variant.$test.ns") ns"
  done
done

# stalls must have lengthened every run
for test in workload rotation; do
  normal=$(cat "$out/normal.$test.ns")
  hazard=$(cat "$out/hazard.$test.ns")
  [ -n "$normal" ] && [ -n "$hazard" ] || fail "$test: no run time in the logs"
  [ "$hazard" -gt "$normal" ] || fail "$test: $hazard ns with the hazard ROM, not longer than $normal ns"
done
echo "HAZARD PASS"
