#!/usr/bin/env bash
# ============================================================================
# reset_edges_bad.sh
# Reset edge check must fail on an asynchronous synchroniser
# ============================================================================
# Usage: [OUT=DIR] [JOBS=N] tests/cases/reset_edges_bad.sh

set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/checks/reset_edges_bad}
log=$out.log
mkdir -p "$out"

OUT=$out bash tests/reset_edges.sh tests/cases/reset_sync_async_bad.sv > "$log" 2>&1
status=$?
cat "$log"

# every run must fail, each on a reset that moved between clock edges
failing=$(grep -c '^FAIL .*changes off an edge' "$log")
if [[ $status -ne 0 && $failing -eq 4 ]] && ! grep -q ' 0 changes off an edge' "$log"; then
  echo "1 passed, 0 failed (all 4 runs reject the asynchronous synchroniser)"
else
  echo "0 passed, 1 failed (exit status $status, $failing of 4 runs failed on an edge)"
  exit 1
fi
