#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a placed level
# ============================================================================
# Usage: tests/scan_shift.sh LEVEL [NETLIST]   (NETLIST stands in for the one written from the database)
#        SCAN_STAGE=6_final tests/scan_shift.sh LEVEL   (database other than 3_place)
#        SCAN_FINAL_ldpc_engine=DIR, SCAN_FINAL_ldpc_dec=DIR   (6_final of an ECO round)

set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: tests/scan_shift.sh LEVEL [NETLIST]}
netlist=${2:-}
stage=${SCAN_STAGE:-3_place}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

out=build/scan/$level
[[ -n $netlist ]] && out=$out/$(basename "$netlist" .v)
mkdir -p "$out"

fail() {
  echo "0 passed, 1 failed ($*)"
  exit 1
}

# ============================================================================
# Netlists
# ============================================================================

# Gate netlist of one level from its placed database
write_netlist() {
  local name=$1
  local results=build/flow/$name/results
  if [[ $stage == 6_final ]]; then
    # the level's last ECO round, when SCAN_FINAL_LEVEL names its folder
    local override="SCAN_FINAL_$name"
    [[ -n ${!override:-} ]] && results=${!override}
  fi
  local database=$results/$stage.odb
  local chains=build/flow/$name/results/scan_chains.txt
  [[ -f $database ]] || fail "no $database"
  [[ $database -nt $chains ]] || fail "$database is older than $chains"
  cat > "$out/write_$name.tcl" <<EOF
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$name.v
EOF
  openroad -exit -no_init -threads 3 "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
    || { tail -5 "$out/write_$name.log"; fail "netlist of $name"; }
}

need() {
  [[ -s $1 ]] || fail "no $1"
}

if [[ -n $netlist ]]; then
  need "$netlist"
  cp "$netlist" "$out/$level.v"
else
  write_netlist "$level"
fi
level_chains=build/flow/$level/results/scan_chains.txt
need "$level_chains"

# Hardened blocks that the level instantiates as macros
models=$(grep -ho '^module [A-Za-z0-9_]*' models/*.sv | awk '{print $2}')
masters=$(grep -oE '^ *[A-Za-z_][A-Za-z0-9_]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_]*) *\(' "$out/$level.v" \
  | awk '$1 != "module" {print $1}' | sort -u | grep -v '_ASAP7_75t_')
sources=("$out/$level.v")
block_args=()
for block in $masters; do
  grep -qx "$block" <<< "$models" && continue
  write_netlist "$block"
  need "build/flow/$block/results/scan_chains.txt"
  sources+=("$out/$block.v")
  block_args+=("$block" "build/flow/$block/results/scan_chains.txt")
done

# ============================================================================
# Cell models
# ============================================================================

# The kit ships RVT models only. Each module is repeated for the L and SL
# flavours, and each primitive is kept once. Only the function part of a
# model is kept, with the timing checks' delayed inputs joined to the pins,
# because the gates that form the check conditions would double the events.
# Flop and latch outputs get 50 ps, because the clock tree and clock gates
# have no delay here, and a stage could otherwise take its neighbour's new
# value on the same edge.
compgen -G "$kit/asap7sc7p5t_*_RVT_TT_*.v" > /dev/null || fail "no cell models in $kit"
{
  awk '/^primitive/ { keep = !seen[$2]++ } keep; /^endprimitive/ { keep = 0 }' "$kit"/asap7sc7p5t_*_RVT_TT_*.v
  for flavour in R L SL; do
    awk '/^primitive/ || /\/\/ Timing/ { skip = 1 }
         /^endprimitive/                { skip = 0; next }
         /^endmodule/                   { skip = 0 }
         !skip' "$kit"/asap7sc7p5t_*_RVT_TT_*.v \
      | sed -E -e '/^\twire delayed_[A-Za-z]+(, delayed_[A-Za-z]+)*;$/d' \
               -e 's/delayed_//g' \
               -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
               -e 's/^\tbuf \((QN?), /\tbuf #0.05 (\1, /'
  done
} > "$out/cells.v"

# ============================================================================
# Chains and testbench ports
# ============================================================================

sizes=$(python3 - "$level" "$out" "$level_chains" "${block_args[@]}" <<'EOF'
import re
import sys

level, out, level_chains = sys.argv[1:4]
blocks = dict(zip(sys.argv[4::2], sys.argv[5::2]))
errors = []

def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        port, clock, count = int(fields[0]), fields[1], int(fields[2])
        if port in chains:
            errors.append(f"{path}: chain {port} listed twice")
        chains[port] = (count, clock)
    return chains

text = open(f"{out}/{level}.v").read()
module = re.search(r"^module\s+" + re.escape(level) + r"\b.*?^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"no module {level} in its netlist")
body = module.group(0)

# Ports
ports = []
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
    width = int(msb) - int(lsb) + 1 if msb else 1
    ports.append((direction, name, width))
widths = {name: width for _, name, width in ports}
if "scan_in" not in widths or widths["scan_in"] != widths.get("scan_out"):
    sys.exit(f"{level} has no matching scan_in and scan_out")
count = widths["scan_in"]

# Chains of the level itself
expected = {port: (stages, clock, level) for port, (stages, clock) in read_chains(level_chains).items()}

# Chains of each hardened block, found from the scan_in port that drives
# the block's pin through buffers
instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S)
driver = {}
for master, name, pins in instances:
    if re.match(r"(BUF|HB)\w*_ASAP7_75t_", master):
        a = re.search(r"\.A\(([^()]+)\)", pins)
        y = re.search(r"\.Y\(([^()]+)\)", pins)
        if a and y:
            driver[y.group(1).strip()] = a.group(1).strip()

def source_port(net):
    for _ in range(64):
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            return int(match.group(1))
        if net not in driver:
            return None
        net = driver[net]
    return None

for master, name, pins in instances:
    if master not in blocks:
        continue
    block_chains = read_chains(blocks[master])
    bits = {}
    bus = re.search(r"\.scan_in\s*\(\s*\{(.*?)\}\s*\)", pins, re.S)
    if bus:
        nets = [net.strip() for net in bus.group(1).split(",")]
        bits = {index: net for index, net in enumerate(reversed(nets))}
    for index, net in re.findall(r"\.\\scan_in\[(\d+)\]\s*\(([^()]+)\)", pins):
        bits[int(index)] = net.strip()
    if len(bits) != len(block_chains):
        errors.append(f"{name}: {len(bits)} scan_in pins connected, {len(block_chains)} chains in its scan_chains.txt")
    for index, net in sorted(bits.items()):
        port = source_port(net)
        if port is None:
            errors.append(f"{name}: scan_in[{index}] is not driven from a scan_in port")
        elif port in expected:
            errors.append(f"scan_in[{port}] drives more than one chain")
        elif index in block_chains:
            stages, clock = block_chains[index]
            expected[port] = (stages, clock, f"{name.lstrip(chr(92))}/{index}")

if sorted(expected) != list(range(count)):
    errors.append(f"{count} scan_in ports, {len(expected)} chains listed for them")
for error in errors:
    print(error, file=sys.stderr)
if errors:
    sys.exit(1)

# Stage counts
with open(f"{out}/stages.hex", "w") as stream:
    for port in range(count):
        stream.write(f"{expected[port][0]:x}\n")
with open(f"{out}/chains.txt", "w") as stream:
    for port in range(count):
        stages, clock, owner = expected[port]
        stream.write(f"{port} {clock} {stages} {owner}\n")

# Device under test, held in shift mode
connections = []
for direction, name, width in ports:
    if name == "scan_in":
        value = "scan_data"
    elif name == "scan_out":
        value = "scan_out"
    elif direction != "input":
        value = ""
    elif name.startswith("clk"):
        value = "shift_clock"
    elif name.startswith("rst") or name in ("scan_en", "test_mode"):
        value = "1'b1" if width == 1 else f"{{{width}{{1'b1}}}}"
    else:
        value = "1'b0" if width == 1 else f"{{{width}{{1'b0}}}}"
    connections.append(f"    .{name:<{max(len(p[1]) for p in ports)}} ({value})")
with open(f"{out}/dut.svh", "w") as stream:
    stream.write(f"  {level} dut (\n" + ",\n".join(connections) + "\n  );\n")

print(count, max(stages for stages, _, _ in expected.values()) + 128)
EOF
) || fail "chain list of $level"
read -r chains cycles <<< "$sizes"

# ============================================================================
# Simulation
# ============================================================================

# Icarus, because the kit's models are built on primitives, and the check
# needs four states to see an unknown on a chain.
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  -DSCAN_CHAINS="$chains" -DSCAN_CYCLES="$cycles" -DSTAGES_FILE="\"$out/stages.hex\"" \
  "$out/cells.v" models/*.sv "${sources[@]}" tests/scan_shift_tb.sv > "$out/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$out/build.log" | tail -20; fail "build"; }

timeout 3600 vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
grep -q '^[0-9]* passed, [0-9]* failed$' "$out/run.log" || { tail -5 "$out/run.log"; fail "simulation"; }

# Report, with each chain's clock and owner
awk 'NR == FNR { owner[$1] = sprintf("%-8s  %-16s", $2, $4); next }
     /\$finish called/ { next }
     /^chain/ && !/follows/ { sub(/  (pass|FAIL)/, "  " owner[$2] "&") }
     { print }' "$out/chains.txt" "$out/run.log"
grep -qx "$chains passed, 0 failed" "$out/run.log"
