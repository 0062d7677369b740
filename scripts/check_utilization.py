#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import (SPARE_NAME, LayoutError, add_lef_arguments, figure, load, run_check,  # noqa: E402
                           unescape)

PADDED_PIN_COUNT = 5
PADDING_SITES = 1


def scan_twin(name):
    """The kit's scan flop for a plain flop (same drive, edge and flavour), or None."""
    match = re.match(r"^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$", name)
    if not match:
        return None
    return f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}"


def clip(box, core):
    x0 = max(box[0], core[0])
    y0 = max(box[1], core[1])
    x1 = min(box[2], core[2])
    y1 = min(box[3], core[3])
    if x1 <= x0 or y1 <= y0:
        return 0
    return (x1 - x0) * (y1 - y0)


def measure(lef, layout, padded_pins=PADDED_PIN_COUNT, padding_sites=PADDING_SITES):
    """Area figures of a layout in square microns, and instance counts."""
    units = layout.units
    if not layout.components:
        raise LayoutError(f"{layout.path}: no COMPONENTS")
    if not layout.rows:
        raise LayoutError(f"{layout.path}: no ROWS")

    boxes = [row["box"] for row in layout.rows]
    macros = [component for component in layout.components.values()
              if lef.macro(component.master).kind == "block"]
    for component in macros:
        if not component.placed:
            raise LayoutError(f"macro {component.name} is not placed")
        boxes.append(layout.component_box(component, lef))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(clip(layout.component_box(component, lef), core) for component in macros)

    site_width = min(row["site_width"] for row in layout.rows)
    counts = {"cell": 0, "tap": 0, "fill": 0, "decap": 0, "block": 0}
    cell_area = 0.0
    tap_area = 0.0
    padded = 0
    scan_mapped = 0
    spares = 0
    spare_area = 0.0
    placed_cells = 0
    unplaced = 0
    for component in layout.components.values():
        macro = lef.macro(component.master)
        kind = macro.kind
        counts[kind] += 1
        area = macro.width * macro.height
        if kind == "cell":
            twin = scan_twin(macro.name)
            if twin is not None:
                # utilization counts every flop at its scan cell's area and pins
                macro = lef.macro(twin)
                area = macro.width * macro.height
                scan_mapped += 1
            cell_area += area
            if SPARE_NAME.match(unescape(component.name)):
                spares += 1
                spare_area += area
            if component.placed:
                placed_cells += 1
            else:
                unplaced += 1
            if len(macro.signal_pins()) >= padded_pins:
                padded += 1
        elif kind == "tap":
            tap_area += area
    row_height = lef.sites[layout.rows[0]["site"]][1]
    padding_area = padded * 2 * padding_sites * (site_width / units) * row_height
    available = (core_area - macro_area) / units / units
    if available <= 0:
        raise LayoutError("core area less macro area is not positive")
    return {
        "core_box_um": tuple(value / units for value in core),
        "core_area_um2": core_area / units / units,
        "macro_area_um2": macro_area / units / units,
        "available_area_um2": available,
        "std_cell_area_um2": cell_area,
        "spare_cells": spares,
        "spare_area_um2": spare_area,
        "tap_area_um2": tap_area,
        "padding_area_um2": padding_area,
        "utilization_pct": 100.0 * cell_area / available,
        "density_padded_pct": 100.0 * (cell_area + tap_area + padding_area) / available,
        "placed_instances": placed_cells,
        "unplaced_instances": unplaced,
        "padded_cells": padded,
        "flops_counted_as_scan": scan_mapped,
        "tap_cells": counts["tap"],
        "fill_cells": counts["fill"],
        "decap_cells": counts["decap"],
        "macros": counts["block"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    add_lef_arguments(parser)
    parser.add_argument("--max-util", type=float, help="fail above this utilization (percent)")
    parser.add_argument("--min-util", type=float, help="fail below this utilization (percent)")
    parser.add_argument("--allow-unplaced", action="store_true",
                        help="accept unplaced standard cells (a floorplan DEF)")
    arguments = parser.parse_args()

    lef, layout = load(arguments.def_file, arguments, sections={"COMPONENTS"})
    figures = measure(lef, layout)
    for name in ("utilization_pct", "density_padded_pct", "placed_instances", "unplaced_instances",
                 "std_cell_area_um2", "spare_cells", "spare_area_um2", "core_area_um2", "macro_area_um2",
                 "padding_area_um2", "padded_cells", "flops_counted_as_scan", "tap_cells", "fill_cells",
                 "decap_cells", "macros"):
        figure(name, figures[name])

    failed = False
    if figures["placed_instances"] + figures["unplaced_instances"] == 0:
        print("FAIL no standard cells in the DEF")
        failed = True
    if figures["unplaced_instances"] and not arguments.allow_unplaced:
        print(f"FAIL {figures['unplaced_instances']} standard cells are not placed")
        failed = True
    if arguments.max_util is not None and figures["utilization_pct"] > arguments.max_util:
        print(f"FAIL utilization {figures['utilization_pct']:.2f}% above {arguments.max_util}%")
        failed = True
    if arguments.min_util is not None and figures["utilization_pct"] < arguments.min_util:
        print(f"FAIL utilization {figures['utilization_pct']:.2f}% below {arguments.min_util}%")
        failed = True
    print("FAIL" if failed else "PASS", "check_utilization", arguments.def_file)
    return failed


if __name__ == "__main__":
    run_check(main)
