#!/usr/bin/env python3
import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import LayoutError, add_lef_arguments, figure, load, run_check  # noqa: E402

PADDED_PIN_COUNT = 5
LISTED = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    add_lef_arguments(parser)
    parser.add_argument("--pins", type=int, default=PADDED_PIN_COUNT,
                        help="signal pin count from which a cell is padded (default %(default)s)")
    parser.add_argument("--sites", type=int, default=1, help="free sites on each side (default %(default)s)")
    arguments = parser.parse_args()

    lef, layout = load(arguments.def_file, arguments, sections={"COMPONENTS"})
    if not layout.components:
        raise LayoutError(f"{arguments.def_file}: no COMPONENTS")

    # ROWS BY HEIGHT BAND
    bands = {}
    for row in layout.rows:
        box = row["box"]
        band = bands.setdefault(box[1], {"top": box[3], "site_width": row["site_width"], "cells": []})
        band["top"] = max(band["top"], box[3])
        band["site_width"] = min(band["site_width"], row["site_width"])
    bottoms = sorted(bands)
    if not bottoms:
        raise LayoutError("no rows")

    padded_masters = set()
    padded = 0
    unplaced = 0
    ignored = 0
    for component in layout.components.values():
        macro = lef.macro(component.master)
        kind = macro.kind
        # Fill goes in after routing and may abut a padded cell
        if kind in ("fill", "decap"):
            ignored += 1
            continue
        if not component.placed:
            unplaced += 1
            continue
        box = layout.component_box(component, lef)
        is_padded = kind == "cell" and len(macro.signal_pins()) >= arguments.pins
        if is_padded:
            padded += 1
            padded_masters.add(macro.name)
        first = bisect.bisect_right(bottoms, box[1]) - 1
        first = max(first, 0)
        for index in range(first, len(bottoms)):
            bottom = bottoms[index]
            if bottom >= box[3]:
                break
            if bands[bottom]["top"] <= box[1]:
                continue
            bands[bottom]["cells"].append((box[0], box[2], component.name, component.master, is_padded))

    # GAPS IN EVERY ROW
    violations = []
    for bottom in bottoms:
        cells = sorted(bands[bottom]["cells"])
        needed = arguments.sites * bands[bottom]["site_width"]
        count = len(cells)
        reach = None                    # (right edge, index) furthest east so far
        for index, (x0, x1, name, master, is_padded) in enumerate(cells):
            if is_padded:
                if reach is not None and x0 - reach[0] < needed:
                    violations.append((name, master, "west", x0 - reach[0], cells[reach[1]][2], bottom))
                if index + 1 < count and cells[index + 1][0] - x1 < needed:
                    violations.append((name, master, "east", cells[index + 1][0] - x1, cells[index + 1][2], bottom))
            if reach is None or x1 > reach[0]:
                reach = (x1, index)

    units = layout.units
    figure("padded_cells", padded)
    figure("padded_masters", len(padded_masters))
    figure("cells_ignored_fill_decap", ignored)
    figure("unplaced_cells", unplaced)
    figure("padding_violations", len(violations))
    for name, master, side, gap, neighbour, bottom in violations[:LISTED]:
        print(f"VIOLATION {name} ({master}) {side} gap {gap / units:.3f} um to {neighbour} in row y={bottom / units:.3f}")
    if len(violations) > LISTED:
        print(f"... {len(violations) - LISTED} more")

    failed = False
    if unplaced:
        print(f"FAIL {unplaced} cells are not placed")
        failed = True
    if padded == 0 and not any(bands[bottom]["cells"] for bottom in bottoms):
        print("FAIL no placed cells in any row")
        failed = True
    if violations:
        failed = True
    print("FAIL" if failed else "PASS", "check_padding", arguments.def_file)
    return failed


if __name__ == "__main__":
    run_check(main)
