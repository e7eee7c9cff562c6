#!/usr/bin/env bash
# ============================================================================
# view_limits_bad.sh
# The views' input transition limit (flow/common/view_limits.tcl) on a good
# model and on two bad ones
# ============================================================================
# The good model must come out with the limit on each data input, bus bits
# included, and none on the clock or the bus group; a model whose only
# input is its clock, and a clock that the model lacks, must each be
# refused. The models are written here.
set -euo pipefail
cd "$(dirname "$0")/../.."
dir=${TMPDIR:-/tmp}/view_limits_case.$$
mkdir -p "$dir"
trap 'rm -rf "$dir"' EXIT

model() {
  cat <<'LIB'
library (case) {
  cell (case) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("d") {
      bus_type : d;
      direction : input;
      capacitance : 0.0;
    pin("d[1]") {
      direction : input;
      capacitance : 1.0;
    }
    pin("d[0]") {
      direction : input;
      capacitance : 1.0;
    }
    }
    pin("e") {
      direction : input;
      capacitance : 1.0;
    }
    pin("q") {
      direction : output;
    }
  }
}
LIB
}

# tclsh reading its script from a pipe goes on after an error and exits 0,
# so the script is a file.
run() {
  printf 'source flow/common/view_limits.tcl\nputs [limit_input_transition {%s} 150 {%s}]\n' "$1" "$2" > "$dir/run.tcl"
  tclsh "$dir/run.tcl"
}

model > "$dir/good.lib"
limited=$(run "$dir/good.lib" clk)
if [ "$limited" != 3 ]; then
  echo "view_limits_bad: the good model gave '$limited' limited inputs, not 3"
  exit 1
fi
if [ "$(grep -c 'max_transition : 150.0;' "$dir/good.lib")" != 3 ] ||
   awk '/pin\("clk"\)/,/}/' "$dir/good.lib" | grep -q max_transition ||
   awk '/bus\("d"\)/,/pin\("d\[1\]"\)/' "$dir/good.lib" | grep -q max_transition; then
  echo "view_limits_bad: the good model's limits are not on the three data inputs alone"
  exit 1
fi

cat > "$dir/clock_only.lib" <<'LIB'
library (case) {
  cell (case) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("q") {
      direction : output;
    }
  }
}
LIB
if run "$dir/clock_only.lib" clk > "$dir/clock_only.log" 2>&1; then
  echo "view_limits_bad: a model without a data input was accepted"
  exit 1
fi
grep -q "inputs in .* limited" "$dir/clock_only.log"

model > "$dir/clock.lib"
if run "$dir/clock.lib" "clk scan_clk" > "$dir/clock.log" 2>&1; then
  echo "view_limits_bad: a clock that the model lacks was accepted"
  exit 1
fi
grep -q "inputs in .* limited" "$dir/clock.log"
echo "view_limits_bad: the good model passes, both bad models are refused"
