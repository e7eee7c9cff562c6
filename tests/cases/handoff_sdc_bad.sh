#!/usr/bin/env bash
# ============================================================================
# handoff_sdc_bad.sh
# Hand-off SDC with one port budget changed
# ============================================================================
# Usage: tests/cases/handoff_sdc_bad.sh ENGINE_FUNC_SDC OUT_SDC

set -euo pipefail

sdc=$1
out=$2

# The late budget of ld_data[128], the worst input at SS (-138.2 ps in
# sign-off run R15), goes from 650 to 700 ps.
sed -E '/^set_input_delay .* -max .*\[get_ports \{ld_data\[128\]\}\]$/s/^set_input_delay 650\.0+ /set_input_delay 700.0000 /' \
  "$sdc" > "$out"
if [[ $(diff "$sdc" "$out" | grep -c '^>') != 1 ]]; then
  echo "handoff_sdc_bad: no single late budget of ld_data[128] at 650 ps in $sdc"
  exit 1
fi
