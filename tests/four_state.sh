#!/usr/bin/env bash
# ============================================================================
# four_state.sh
# Four-state simulation of the top through reset
# ============================================================================
# Usage: tests/four_state.sh [FILE ...]   (each FILE stands in for rtl/ of its name)

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/four_state
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/ldpc_dec.json"))["files"]))') \
  || { echo "0 passed, 1 failed (designs/ldpc_dec.json)"; exit 1; }
for file in "$@"; do
  name=rtl/$(basename "$file")
  [[ " $files " == *" $name "* ]] || { echo "0 passed, 1 failed (no $name to replace)"; exit 1; }
  files=${files//$name/$file}
done

# Icarus keeps immediate assertions and skips the concurrent ones
iverilog -g2012 -gsupported-assertions -o "$out/four_state.vvp" -s four_state_tb \
  models/*.sv $files tests/four_state_tb.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "0 passed, 1 failed (build)"; exit 1; }

vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
grep -v '\$finish called' "$out/run.log"
grep -qx "[0-9]* passed, 0 failed" "$out/run.log"
