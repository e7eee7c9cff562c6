#!/usr/bin/env python3
# ============================================================================
# flat_slack.py
# Flat timing reports held to zero slack
# ============================================================================

import sys
from pathlib import Path

HEADER = ["clock", "setup", "WNS", "setup", "TNS", "failing", "hold", "WNS", "hold", "TNS", "failing"]


def clock_rows(text):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.split() == HEADER:
            break
    else:
        return None
    rows = []
    for line in lines[index + 1:]:
        if not line.strip():
            break
        rows.append(line.split())
    return rows


def slack(value):
    if value == "none":
        return None
    return float(value)


def main():
    if len(sys.argv) < 2:
        print("usage: tools/flat_slack.py REPORT...")
        return 2

    problems = []
    for path in map(Path, sys.argv[1:]):
        try:
            text = path.read_text()
        except OSError as error:
            problems.append(f"{path}: {error}")
            continue

        # Placed netlists without parasitics are no sign-off figure
        first = text.splitlines()[0] if text.strip() else ""
        if "routed netlists with SPEF" not in first:
            problems.append(f"{path}: not a report of the routed netlists with SPEF")
            continue

        rows = clock_rows(text)
        if not rows:
            problems.append(f"{path}: no clock table")
            continue
        for row in rows:
            if len(row) != 7:
                problems.append(f"{path}: line not understood: {' '.join(row)}")
                continue
            clock, setup_wns, setup_tns, setup_failing, hold_wns, hold_tns, hold_failing = row
            try:
                setup, hold = slack(setup_wns), slack(hold_wns)
            except ValueError:
                problems.append(f"{path}: line not understood: {' '.join(row)}")
                continue
            print(f"{path.name:<28} {clock:<10} setup {setup_wns:>9} ps ({setup_failing} failing)"
                  f"  hold {hold_wns:>9} ps ({hold_failing} failing)")
            if setup is None and hold is None:
                problems.append(f"{path}: {clock} has no constrained path")
            if setup is not None and setup < 0:
                problems.append(f"{path}: {clock} setup WNS {setup_wns} ps on {setup_failing} endpoints")
            if hold is not None and hold < 0:
                problems.append(f"{path}: {clock} hold WNS {hold_wns} ps on {hold_failing} endpoints")

    for problem in problems:
        print(f"FLAT SLACK FAIL: {problem}")
    if problems:
        return 1
    print("FLAT SLACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
