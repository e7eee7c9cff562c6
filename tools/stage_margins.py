#!/usr/bin/env python3
# ============================================================================
# stage_margins.py
# Stage setup slack less margin against sign-off
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

STAGES = [
    ("synth", "synthesis"),
    ("place", "placement"),
    ("cts",   "clock tree"),
    ("grt",   "global route"),
]

SIGNOFF_FIGURES = ["setup_slack_func_slow_ns", "setup_slack_ns"]


# The global-route stage is judged on its global-route estimate, which the
# stage report names; a placement estimate under that stage is refused.
STAGE_PARASITICS = {"grt": "global-route estimate"}


def stage_parasitics(report):
    for line in report.read_text().splitlines():
        if line.startswith("parasitics"):
            return line.split(None, 1)[1].strip() if len(line.split(None, 1)) > 1 else ""
    return None


def stage_wns(report, corner):
    pattern = re.compile(r"^setup WNS\s+" + re.escape(corner) + r"\s+(-?[0-9.]+)\s+ps\s*$")
    for line in report.read_text().splitlines():
        match = pattern.match(line)
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="Checks each stage's setup slack less its margin against sign-off.")
    parser.add_argument("--level", default="ldpc_engine")
    parser.add_argument("--margins", type=Path, default=ROOT / "flow/common/stage_margins.toml")
    parser.add_argument("--reports", type=Path, help="default: build/flow/LEVEL/reports")
    parser.add_argument("--signoff", type=Path, help="default: build/signoff/LEVEL/report.json")
    parser.add_argument("--corner", default="slow")
    args = parser.parse_args()

    reports = args.reports or ROOT / "build/flow" / args.level / "reports"
    signoff = args.signoff or ROOT / "build/signoff" / args.level / "report.json"
    problems = []

    # Margins
    margins = {}
    try:
        table = tomllib.loads(args.margins.read_text()).get(args.level, {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"STAGE MARGINS FAIL: {args.margins}: {error}")
        return 1
    for stage, name in STAGES:
        entry = table.get(stage)
        if not isinstance(entry, dict) or not isinstance(entry.get("margin_ps"), (int, float)) or not entry.get("reason"):
            problems.append(f"no margin_ps with a reason for {name} of {args.level} in {args.margins}")
            continue
        margins[stage] = float(entry["margin_ps"])

    # Sign-off slack
    signoff_ps = None
    figure_used = None
    try:
        figures = json.loads(signoff.read_text()).get("figures", {})
        for figure in SIGNOFF_FIGURES:
            if isinstance(figures.get(figure), (int, float)):
                signoff_ps = 1000.0 * figures[figure]
                figure_used = figure
                break
        if signoff_ps is None:
            problems.append(f"{signoff} has none of {', '.join(SIGNOFF_FIGURES)}")
    except (OSError, json.JSONDecodeError) as error:
        problems.append(f"{signoff}: {error}")

    # Stage figures
    rows = []
    for stage, name in STAGES:
        report = reports / f"ldpc_{stage}.txt"
        wns = stage_wns(report, args.corner) if report.is_file() else None
        if wns is None:
            problems.append(f"no 'setup WNS {args.corner}' in {report}")
        elif stage in STAGE_PARASITICS:
            parasitics = stage_parasitics(report)
            if parasitics is None or not parasitics.startswith(STAGE_PARASITICS[stage]):
                problems.append(f"{name}: {report} reads '{parasitics or 'no parasitics line'}', "
                                f"not the {STAGE_PARASITICS[stage]}")
                wns = None
        rows.append((stage, name, wns))

    print(f"stage margins of {args.level} at the {args.corner} corner (ps)")
    print(f"sign-off slack       {'missing' if signoff_ps is None else f'{signoff_ps:.1f}'}"
          f"{'' if figure_used is None else f'  ({figure_used}, {signoff})'}")
    print()
    print(f"{'stage':<14} {'WNS':>9} {'margin':>8} {'WNS-margin':>11} {'sign-off':>9}  verdict")
    for stage, name, wns in rows:
        margin = margins.get(stage)
        if wns is None or margin is None or signoff_ps is None:
            print(f"{name:<14} {'-' if wns is None else f'{wns:.1f}':>9} "
                  f"{'-' if margin is None else f'{margin:.1f}':>8} {'-':>11} {'-':>9}  missing")
            continue
        reduced = wns - margin
        verdict = "ok" if reduced <= signoff_ps else "optimistic"
        if verdict != "ok":
            problems.append(f"{name}: WNS {wns:.1f} less margin {margin:.1f} is {reduced:.1f}, "
                            f"above the sign-off slack {signoff_ps:.1f}")
        print(f"{name:<14} {wns:>9.1f} {margin:>8.1f} {reduced:>11.1f} {signoff_ps:>9.1f}  {verdict}")

    print()
    for problem in problems:
        print(f"STAGE MARGINS FAIL: {problem}")
    if problems:
        return 1
    print("STAGE MARGINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
