#!/usr/bin/env bash
# ============================================================================
# stage_margins_bad.sh
# Stage margin check must fail on bad inputs
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=tests/cases/stage_margins_bad
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# expect LABEL PATTERN -- ARGUMENTS
expect() {
  local label=$1 pattern=$2
  shift 3
  if python3 tools/stage_margins.py --margins $case_dir/margins.toml --reports $case_dir "$@" > "$log" 2>&1; then
    cat "$log"
    echo "stage_margins_bad: $label was accepted"
    exit 1
  fi
  if ! grep -q "$pattern" "$log"; then
    cat "$log"
    echo "stage_margins_bad: $label failed for another reason"
    exit 1
  fi
  grep "STAGE MARGINS FAIL" "$log"
  echo "stage_margins_bad: $label rejected"
}

# Global route 12.0 ps less 20 is above the sign-off slack of -48 ps.
expect "optimistic global route" "FAIL: global route: WNS 12.0" -- --signoff $case_dir/report.json

# A global-route stage report on the placement estimate
expect "placement estimate at global route" "FAIL: global route: .* not the global-route estimate" -- --signoff $case_dir/report.json --reports $case_dir/placement_estimate

# No setup figure in the sign-off report
expect "missing sign-off figure" "has none of" -- --signoff $case_dir/report_no_setup.json

# No report of a stage
expect "missing stage report" "no 'setup WNS slow' in .*ldpc_synth.txt" -- --signoff $case_dir/report.json --reports $case_dir/none
