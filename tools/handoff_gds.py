# ============================================================================
# handoff_gds.py
# Engine layout inside the top's hand-off GDS
# ============================================================================

import argparse
import sys

import klayout.db as db

# The fakeram views ship no layout, so their cells are empty in both GDS.
EMPTY_ALLOWED = ("fake",)


def summary(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    empty = sorted(
        layout.cell(index).name
        for index in cell.called_cells()
        if layout.cell(index).is_empty() and not layout.cell(index).name.startswith(EMPTY_ALLOWED)
    )
    return {
        "shapes": shapes,
        "instances": cell.child_instances(),
        "cells": len(cell.called_cells()),
        "box": cell.dbbox(),
        "empty": empty,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("block_gds")
    parser.add_argument("--cell", default="ldpc_engine")
    parser.add_argument("--copies", type=int, default=4)
    arguments = parser.parse_args()

    block = db.Layout()
    block.read(arguments.block_gds)
    tops = [cell for cell in block.top_cells() if cell.name == arguments.cell]
    if not tops:
        print(f"HANDOFF GDS FAIL: {arguments.block_gds} has no top cell {arguments.cell}")
        return 1
    expected = summary(block, tops[0])

    top = db.Layout()
    top.read(arguments.top_gds)
    if not top.has_cell(arguments.cell):
        print(f"HANDOFF GDS FAIL: {arguments.top_gds} has no cell {arguments.cell}")
        return 1
    merged = top.cell(arguments.cell)
    found = summary(top, merged)
    copies = sum(1 for _ in merged.each_parent_inst())

    failures = []
    if merged.is_empty() or found["shapes"] == 0:
        failures.append(f"{arguments.cell} is empty")
    for key in ("shapes", "instances", "cells", "box"):
        if found[key] != expected[key]:
            failures.append(f"{key} {found[key]}, the engine's GDS has {expected[key]}")
    if found["empty"]:
        failures.append(f"{len(found['empty'])} empty cells below it, first {found['empty'][:5]}")
    if copies != arguments.copies:
        failures.append(f"placed {copies} times, not {arguments.copies}")

    print(
        f"HANDOFF GDS {arguments.cell} in {arguments.top_gds}: {found['shapes']} shapes of its own, "
        f"{found['instances']} instances of {found['cells']} cells, box {found['box']}, placed {copies} times"
    )
    for failure in failures:
        print(f"HANDOFF GDS FAIL: {arguments.cell}: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
