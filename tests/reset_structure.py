#!/usr/bin/env python3
# ============================================================================
# reset_structure.py
# No flop with an asynchronous clear or set
# ============================================================================
# Usage: python3 tests/reset_structure.py [NETLIST ...]   (default: both synthesised levels)

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

NETLISTS = [
    "build/flow/ldpc_engine/results/1_synth.v",
    "build/flow/ldpc_dec/results/1_synth.v",
]
LIBERTY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib"
RESET_PORT = re.compile(r"^rst_\w+_n$")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxzXZ]+$")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV)")


# ----------------------------------------------------------------------------
# Liberty: asynchronous pins of every sequential cell
# ----------------------------------------------------------------------------

def async_pins(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for n, (start, cell) in enumerate(starts):
            body = text[start:starts[n + 1][0] if n + 1 < len(starts) else len(text)]
            pins = set()
            for group in re.finditer(r"\b(?:ff|latch)\s*\([^)]*\)\s*\{([^}]*)\}", body):
                for key in re.finditer(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"", group.group(1)):
                    pins.update(re.findall(r"[A-Za-z_]\w*", key.group(1)))
            if pins:
                found[cell] = pins
    return found


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Module:

    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.inputs = set()
        self.assigns = {}
        self.instances = []


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for block in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(net_name(block.group(1)), [net_name(p) for p in block.group(2).split(",")])
        for statement in block.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "input":
                module.inputs.update(net_name(name) for name in re.sub(r"\[[^\]]*\]", "", statement)[5:].split(","))
            elif head in ("output", "inout", "wire", "reg"):
                continue
            elif head == "assign":
                left, right = statement[6:].split("=", 1)
                module.assigns[net_name(left)] = right.strip()
            else:
                match = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    continue
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                    pins[pin.group(1)] = pin.group(2).strip()
                module.instances.append((net_name(match.group(1)), net_name(match.group(2)), pins))
        modules[module.name] = module
    return modules


def port_bit(net):
    """(port, bit) of a net such as rst_in_n or data[3]."""
    match = re.match(r"^(.*?)\s*\[(\d+)\]$", net)
    if match:
        return match.group(1), int(match.group(2))
    return net, None


class Tracer:
    """Follows a net back through assigns, buffers, inverters and hierarchy."""

    def __init__(self, modules):
        self.modules = modules
        self.parents = {}
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for cell, name, pins in module.instances:
                if cell in modules:
                    self.parents[cell] = (module.name, name, pins)
                elif PASS_CELL.match(cell) and "Y" in pins and "A" in pins:
                    drivers[net_name(pins["Y"])] = net_name(pins["A"])
            self.drivers[module.name] = drivers

    def source(self, module_name, net):
        """('constant' | 'port' | 'logic', text) for a net of a module."""
        seen = 0
        while seen < 1000:
            seen += 1
            net = net_name(net.lstrip("~").strip())
            if CONSTANT.match(net):
                return "constant", net
            module = self.modules[module_name]
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net in self.drivers[module_name]:
                net = self.drivers[module_name][net]
                continue
            port, bit = port_bit(net)
            if port in module.inputs:
                if module_name not in self.parents:
                    return "port", net
                parent, instance, pins = self.parents[module_name]
                connection = pins.get(port)
                if connection is None:
                    return "logic", "%s.%s unconnected" % (instance, port)
                if bit is not None and connection.startswith("{"):
                    return "logic", "%s.%s[%d] in a concatenation" % (instance, port, bit)
                net = connection if bit is None else "%s[%d]" % (connection, bit)
                module_name = parent
                continue
            return "logic", "%s in %s" % (net, module_name)
        return "logic", "%s: no end after 1000 steps" % net


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check(path, cells):
    if not os.path.isfile(path):
        print("FAIL  %s: no such netlist" % path)
        return False
    modules = parse_netlist(path)
    tops = [name for name in modules if not any(
        cell == name for other in modules.values() for cell, _, _ in other.instances)]
    resets = [port for name in tops for port in modules[name].ports if RESET_PORT.match(port)]
    tracer = Tracer(modules)
    flops = 0
    faults = []
    for module in modules.values():
        for cell, name, pins in module.instances:
            if re.match(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)", cell):
                flops += 1
            for pin in sorted(cells.get(cell, ())):
                if pin not in pins:
                    faults.append("%s %s: %s unconnected" % (cell, name, pin))
                    continue
                kind, text = tracer.source(module.name, pins[pin])
                if kind == "port" and RESET_PORT.match(port_bit(text)[0]):
                    faults.append("%s %s: %s driven from reset port %s" % (cell, name, pin, text))
                elif kind != "constant":
                    faults.append("%s %s: %s driven from %s" % (cell, name, pin, text))
    if flops == 0 or not resets:
        print("FAIL  %s: %d flops and reset ports %s found, the netlist was not read"
              % (path, flops, resets or "none"))
        return False
    for fault in faults[:10]:
        print("      " + fault)
    print("%s  %s: %d flops, %d asynchronous clear or set pins not tied off, reset ports %s"
          % ("FAIL" if faults else "PASS", path, flops, len(faults), " ".join(resets)))
    return not faults


def main():
    parser = argparse.ArgumentParser(description="No flop with an asynchronous clear or set.")
    parser.add_argument("netlists", nargs="*", default=NETLISTS)
    args = parser.parse_args()
    os.chdir(ROOT)

    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libraries = sorted(glob.glob(os.path.join(flow, LIBERTY_GLOB)))
    cells = async_pins(libraries)
    if not cells:
        print("0 passed, 1 failed (no cell with an asynchronous pin in %s)" % os.path.join(flow, LIBERTY_GLOB))
        return 1

    results = [check(path, cells) for path in args.netlists]
    failed = results.count(False)
    print("%d passed, %d failed (%d cells with asynchronous pins in %d libraries)"
          % (len(results) - failed, failed, len(cells), len(libraries)))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
