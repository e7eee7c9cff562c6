#!/usr/bin/env bash
# ============================================================================
# timing_bad_inputs.sh
# Faulty netlist and SPEF for the timing scripts
# ============================================================================
# Usage: tests/cases/timing_bad_inputs.sh NETLIST|- SPEF|- OUT_DIR

set -euo pipefail

netlist=$1
spef=$2
out=$3
mkdir -p "$out"

# The first scan flop gets a cell that no library holds.
if [[ $netlist != - ]]; then
  sed -E '0,/^ (SDFH[A-Za-z0-9_]+) /s// \1_MISSING /' "$netlist" > "$out/unlinked.v"
  if cmp -s "$netlist" "$out/unlinked.v"; then
    echo "timing_bad_inputs: no scan flop in $netlist"
    exit 1
  fi
fi

# The SPEF loses its first net.
if [[ $spef != - ]]; then
  awk '/^\*D_NET/ && !cut { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; cut = 1 }' "$spef" > "$out/cut.spef"
  if cmp -s "$spef" "$out/cut.spef"; then
    echo "timing_bad_inputs: no net in $spef"
    exit 1
  fi
fi
