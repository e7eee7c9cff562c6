#!/usr/bin/env python3
# ============================================================================
# scan_bad_links.py
# Scan netlist with two links swapped and one cut
# ============================================================================
# Usage: scan_bad_links.py GOOD_NETLIST SCAN_CHAINS BAD_NETLIST
# Prints the numbers of the chains that it breaks.

import re
import sys

good, chain_file, bad = sys.argv[1:4]
text = open(good).read()

# Last flop of every chain, as port number and instance name
last = {}
for line in open(chain_file):
    fields = line.split()
    if fields:
        last[int(fields[0])] = fields[4].replace("\\", "")
ports = sorted(last)
if len(ports) < 3:
    sys.exit(f"{chain_file}: fewer than three chains")


def scan_input(name):
    pattern = r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"{good}: no instance {name}")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        sys.exit(f"{good}: {name} has no SI pin")
    start = match.start(1) + pin.start(1)
    return start, start + len(pin.group(1))


# The last stages of two chains take each other's inputs, so each output
# follows the other chain's scan_in through a chain of the same length.
# The last stage of a third chain loses its scan input and stays unknown.
first, third, second = ports[1], ports[len(ports) // 2], ports[-2]
edits = []
a = scan_input(last[first])
b = scan_input(last[second])
edits.append((a, text[b[0]:b[1]]))
edits.append((b, text[a[0]:a[1]]))
edits.append((scan_input(last[third]), ""))

for (start, end), net in sorted(edits, reverse=True):
    text = text[:start] + net + text[end:]
open(bad, "w").write(text)
print(" ".join(str(port) for port in sorted((first, second, third))))
