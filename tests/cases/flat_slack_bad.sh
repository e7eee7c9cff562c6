#!/usr/bin/env bash
# ============================================================================
# flat_slack_bad.sh
# Flat slack check must fail on bad reports
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=tests/cases/flat_slack_bad
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# expect LABEL PATTERN REPORT
expect() {
  local label=$1 pattern=$2 report=$3
  if python3 tools/flat_slack.py "$report" > "$log" 2>&1; then
    cat "$log"
    echo "flat_slack_bad: $label was accepted"
    exit 1
  fi
  if ! grep -q "$pattern" "$log"; then
    cat "$log"
    echo "flat_slack_bad: $label failed for another reason"
    exit 1
  fi
  grep "FLAT SLACK FAIL" "$log"
  echo "flat_slack_bad: $label rejected"
}

expect "negative setup" "FAIL: .* clk_core setup WNS -30.0 ps on 3 endpoints" $case_dir/negative.txt
expect "negative hold" "FAIL: .* clk_ds hold WNS -2.0 ps on 1 endpoints" $case_dir/negative.txt
expect "placed netlists" "not a report of the routed netlists" $case_dir/placed.txt
expect "short table line" "line not understood" $case_dir/garbled.txt
expect "missing report" "No such file" $case_dir/none.txt
