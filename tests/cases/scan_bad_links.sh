#!/usr/bin/env bash
# ============================================================================
# scan_bad_links.sh
# Scan shift check must fail on broken links
# ============================================================================
# Usage: tests/cases/scan_bad_links.sh [LEVEL]   (after tests/scan_shift.sh LEVEL)

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-ldpc_engine}
out=build/scan/$level
good=$out/$level.v
chains=build/flow/$level/results/scan_chains.txt

fail() {
  echo "0 passed, 1 failed ($*)"
  exit 1
}

[[ -s $good ]] || fail "no $good, run tests/scan_shift.sh $level first"
[[ $good -nt $chains ]] || fail "$good is older than $chains"

broken=$(python3 tests/cases/scan_bad_links.py "$good" "$chains" "$out/bad_links.v") \
  || fail "bad netlist"

bash tests/scan_shift.sh "$level" "$out/bad_links.v" > "$out/bad_links.log"
status=$?
grep -E 'FAIL|follows|passed' "$out/bad_links.log"

# Exactly the broken chains must fail
failing=$(awk '/^chain/ && / FAIL / {print $2}' "$out/bad_links.log" | sort -n | xargs)
expected=$(tr ' ' '\n' <<< "$broken" | sort -n | xargs)
if [[ $status -ne 0 && $failing == "$expected" ]]; then
  echo "1 passed, 0 failed (chains $failing fail as expected)"
else
  fail "exit status $status, failing chains '$failing', broken chains '$expected'"
fi
