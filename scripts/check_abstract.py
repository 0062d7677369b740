#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import (Lef, LayoutError, add_lef_arguments, attach_lef, def_units, figure,  # noqa: E402
                           flow_settings_path, kit_lef_paths, kit_track_file, net_shapes, overlap, read_def,
                           read_tcl_settings, run_check)
from check_floorplan import PIN_SIDES, Report  # noqa: E402
from check_m7_tracks import kit_grid  # noqa: E402

SUPPLY_LAYER = "M7"
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
# Share of the die that the OBS of each of M1 to M6 must cover; only the clearance around pins stays open
LEAST_COVER = 0.95
LISTED = 10


def scaled(rect, units):
    return tuple(round(value * units) for value in rect)


def union_area(rects):
    levels = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0
    for low, high in zip(levels, levels[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] < high and low < rect[3])
        width = 0
        end = None
        for start, stop in spans:
            if end is None or start > end:
                width += stop - start
                end = stop
            elif stop > end:
                width += stop - end
                end = stop
        area += width * (high - low)
    return area


def covered(rect, cover):
    """Whether the rectangles of cover, which overlap rect, fill it completely."""
    pieces = [(max(item[0], rect[0]), max(item[1], rect[1]), min(item[2], rect[2]), min(item[3], rect[3]))
              for item in cover if overlap(item, rect)]
    return union_area(pieces) == (rect[2] - rect[0]) * (rect[3] - rect[1])


def pin_side(rects, die, tolerance):
    x0 = min(rect[0] for rect in rects)
    y0 = min(rect[1] for rect in rects)
    x1 = max(rect[2] for rect in rects)
    y1 = max(rect[3] for rect in rects)
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else None


def required_side(name):
    for side, patterns in PIN_SIDES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def read_abstract(path, technology):
    lef = Lef()
    for tech in technology:
        lef.read(tech)
    known = set(lef.macros)
    lef.read(path)
    macros = [name for name in lef.macros if name not in known]
    if len(macros) != 1:
        raise LayoutError(f"{path} holds {len(macros)} macros, one expected")
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.MULTILINE)
    return lef, lef.macros[macros[0]], (float(origin.group(1)), float(origin.group(2))) if origin else None


# CHECKS


def check_outline(macro, origin, layout, report):
    units = layout.units
    die = layout.die
    size = (round(macro.width * units), round(macro.height * units))
    figure("abstract_width_um", macro.width)
    figure("abstract_height_um", macro.height)
    if macro.name != layout.design:
        report.fail(f"the abstract is of {macro.name}, the DEF of {layout.design}")
    if not macro.lef_class.startswith("BLOCK"):
        report.fail(f"class {macro.lef_class or 'missing'}, not BLOCK")
    if origin != (0.0, 0.0):
        report.fail(f"origin {origin}, not 0 0")
    if die[:2] != (0, 0) or size != (die[2], die[3]):
        report.fail(f"size {macro.width} x {macro.height} um, the die is {die[0] / units},{die[1] / units} to "
                    f"{die[2] / units},{die[3] / units} um")
    sites = {row["site"] for row in layout.rows}
    if macro.site not in sites:
        report.fail(f"site {macro.site}, the rows are of {', '.join(sorted(sites)) or 'no site'}")


def check_signal_pins(lef, macro, layout, arguments, report):
    units = layout.units
    tolerance = round(arguments.pin_edge_tol * units)
    counts = {side: 0 for side, _ in PIN_SIDES}
    faults = []
    for pin in layout.pins.values():
        if pin.is_supply:
            continue
        placed = sorted((layer, rect) for layer, rect in pin.absolute_shapes())
        abstract = macro.pins.get(pin.name)
        if abstract is None:
            faults.append(f"{pin.name} is not in the abstract")
            continue
        shapes = sorted((layer, scaled(rect, units)) for layer, rect in abstract.shapes)
        if {layer for layer, _ in shapes} != {layer for layer, _ in placed}:
            faults.append(f"{pin.name} is on {', '.join(sorted({layer for layer, _ in shapes}))}, placed on "
                          f"{', '.join(sorted({layer for layer, _ in placed}))}")
            continue
        if shapes != placed:
            faults.append(f"{pin.name} has other shapes than the DEF's")
        if abstract.direction != pin.direction:
            faults.append(f"{pin.name} is {abstract.direction}, {pin.direction} in the DEF")
        side = pin_side([rect for _, rect in shapes], layout.die, tolerance)
        wanted = required_side(pin.name)
        if wanted is None:
            faults.append(f"{pin.name} belongs to no interface with a given edge")
        elif side != wanted:
            faults.append(f"{pin.name} is on the {side or 'no'} edge, not {wanted}")
        else:
            counts[side] += 1
    signal_names = {pin.name for pin in layout.pins.values() if not pin.is_supply}
    for name, pin in macro.pins.items():
        if not pin.is_supply and name not in signal_names:
            faults.append(f"{name} is in the abstract, not in the DEF")
    for side, _ in PIN_SIDES:
        figure(f"abstract_pins_{side}", counts[side])
    figure("abstract_pin_faults", len(faults))
    for text in faults[:LISTED]:
        report.note(f"  {text}")
    if faults:
        report.fail(f"{len(faults)} signal pins differ from the DEF or the edges their interfaces are given")


def check_supply_pins(macro, layout, report):
    units = layout.units
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro.pins.get(name)
        placed = layout.pins.get(name)
        if pin is None:
            report.fail(f"no supply pin {name}")
            continue
        if pin.use != use:
            report.fail(f"{name} is of use {pin.use}, not {use}")
        layers = sorted({layer for layer, _ in pin.shapes})
        figure(f"abstract_{name.lower()}_shapes", len(pin.shapes))
        if layers != [SUPPLY_LAYER]:
            report.fail(f"{name} has shapes on {', '.join(layers) or 'no layer'}, only {SUPPLY_LAYER} is allowed")
        if placed is None:
            report.fail(f"the DEF has no pin {name}")
        elif sorted(scaled(rect, units) for _, rect in pin.shapes) != sorted(rect for _, rect in placed.absolute_shapes()):
            report.fail(f"{name} landings differ from the DEF's")


def check_layers(lef, macro, report):
    top = lef.layer_index(SUPPLY_LAYER)
    above = {}
    for layer, _ in macro.obstructions + [shape for pin in macro.pins.values() for shape in pin.shapes]:
        if layer not in lef.layers:
            report.fail(f"layer {layer} is not in the technology LEF")
        elif lef.layer_index(layer) > top:
            above[layer] = above.get(layer, 0) + 1
    figure("abstract_shapes_above_m7", sum(above.values()))
    for layer, count in sorted(above.items()):
        report.fail(f"{count} shapes on {layer}, where the abstract must leave the layer to the top")


def check_obstructions(lef, macro, layout, report):
    units = layout.units
    die = layout.die
    by_layer = {}
    for layer, rect in macro.obstructions:
        by_layer.setdefault(layer, []).append(scaled(rect, units))
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer in OBSTRUCTED_LAYERS:
        share = union_area(by_layer.get(layer, [])) / die_area
        figure(f"abstract_obs_{layer.lower()}_pct", 100 * share)
        if share < LEAST_COVER:
            report.fail(f"OBS on {layer} covers {100 * share:.1f}% of the die, at least {100 * LEAST_COVER:.0f}% needed")
    figure("abstract_obs_layers", len(by_layer))

    hidden = []
    for pin in macro.pins.values():
        for layer, rect in pin.shapes:
            rect = scaled(rect, units)
            if any(overlap(rect, other) for other in by_layer.get(layer, [])):
                hidden.append(f"{pin.name} on {layer}")
    figure("abstract_pins_under_obs", len(hidden))
    if hidden:
        report.fail(f"{len(hidden)} pin shapes lie under OBS of their layer, e.g. {hidden[:5]}")
    return by_layer


def check_reserved_tracks(lef, macro, layout, obstructions, arguments, report):
    settings = read_tcl_settings(arguments.settings)
    layer = settings.get("reserved_layer")
    if layer != SUPPLY_LAYER or "reserved_period" not in settings or "reserved_index" not in settings:
        raise LayoutError(f"{arguments.settings} reserves no {SUPPLY_LAYER} tracks")
    period = int(settings["reserved_period"])
    index = int(settings["reserved_index"])
    units = layout.units
    info = lef.layers[layer]
    offset, pitch = kit_grid(lef, layer, arguments.tracks or kit_track_file())
    base = layout.die[0] + round(offset * units)
    step = round(pitch * units)
    half_width = round(info.width * units) // 2
    spacing = step - 2 * half_width
    count = (layout.die[2] - half_width - base) // step + 1
    centres = [base + track * step for track in range(count) if track % period == index]

    # A reserved track stays open for the top's wire and its spacing on both sides
    shapes = [(rect, "OBS") for rect in obstructions.get(layer, [])]
    shapes += [(scaled(rect, units), f"pin {pin.name}") for pin in macro.pins.values()
               for shape_layer, rect in pin.shapes if shape_layer == layer]
    blocked = {}
    for rect, owner in shapes:
        first = bisect.bisect_right(centres, rect[0] - half_width - spacing)
        for centre in centres[first:]:
            if centre - half_width - spacing >= rect[2]:
                break
            blocked.setdefault(centre, owner)
    figure("abstract_reserved_tracks", len(centres))
    figure("abstract_reserved_tracks_blocked", len(blocked))
    for centre, owner in sorted(blocked.items())[:LISTED]:
        report.note(f"  reserved track x = {centre / units:.3f} um is covered by {owner}")
    if not centres:
        report.fail(f"no reserved {layer} track lies across the die")
    if blocked:
        report.fail(f"{len(blocked)} of {len(centres)} reserved {layer} tracks are not open over the whole block")
    return layer, centres, half_width, spacing


def check_routing_hidden(layout, obstructions, layer, report):
    """Every wire and via of the block on the top layer lies under its OBS, or is a supply landing"""
    cover = sorted(obstructions.get(layer, []))
    for pin in layout.pins.values():
        if pin.is_supply:
            cover.extend(rect for shape_layer, rect in pin.absolute_shapes() if shape_layer == layer)
    cover.sort()
    starts = [rect[0] for rect in cover]
    widest = max((rect[2] - rect[0] for rect in cover), default=0)
    shapes = 0
    open_shapes = []
    for net in list(layout.nets.values()) + list(layout.special_nets.values()):
        for shape_layer, rect, _ in net_shapes(layout, net):
            if shape_layer != layer:
                continue
            shapes += 1
            low = bisect.bisect_left(starts, rect[0] - widest)
            high = bisect.bisect_right(starts, rect[2])
            if not covered(rect, cover[low:high]):
                open_shapes.append(net.name)
    figure(f"abstract_{layer.lower()}_routing_shapes", shapes)
    figure(f"abstract_{layer.lower()}_routing_open", len(open_shapes))
    if open_shapes:
        report.fail(f"{len(open_shapes)} {layer} shapes of the block lie outside its OBS, e.g. "
                    f"{sorted(set(open_shapes))[:5]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_file", help="abstract of the block")
    parser.add_argument("def_file", help="final DEF of the block")
    add_lef_arguments(parser)
    parser.add_argument("--settings", default=flow_settings_path())
    parser.add_argument("--tracks", default=None, help="kit track set-up (default the kit's make_tracks.tcl)")
    parser.add_argument("--pin-edge-tol", type=float, default=0.5, help="largest distance in um of a pin from its edge")
    arguments = parser.parse_args()

    technology = arguments.lef or kit_lef_paths()[:1]
    lef, macro, origin = read_abstract(arguments.lef_file, technology)
    units = def_units(arguments.def_file)
    attach_lef(lef, units)
    layout = read_def(arguments.def_file, sections={"PINS", "NETS", "SPECIALNETS"})
    report = Report()

    print("== outline")
    check_outline(macro, origin, layout, report)
    print("== signal pins")
    check_signal_pins(lef, macro, layout, arguments, report)
    print("== supply pins")
    check_supply_pins(macro, layout, report)
    print("== layers")
    check_layers(lef, macro, report)
    print("== obstructions")
    obstructions = check_obstructions(lef, macro, layout, report)
    print("== reserved tracks")
    layer, _, _, _ = check_reserved_tracks(lef, macro, layout, obstructions, arguments, report)
    print(f"== {layer} routing")
    check_routing_hidden(layout, obstructions, layer, report)

    figure("abstract_failures", len(report.failures))
    print("FAIL" if report.failures else "PASS", "check_abstract", arguments.lef_file)
    return bool(report.failures)


if __name__ == "__main__":
    run_check(main)
