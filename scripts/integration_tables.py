#!/usr/bin/env python3
import argparse
import hashlib
import importlib.util
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_m7_tracks import kit_grid  # noqa: E402
from layout_reader import (VT_PATTERN, Connectivity, LayoutError, add_lef_arguments, flow_settings_path,  # noqa: E402
                           kit_track_file, load, read_tcl_settings, repository_root, run_check)

GENERATOR = "scripts/integration_tables.py"
EDGES = ("west", "north", "east", "south")
EDGE_AXIS = {"west": "y", "east": "y", "north": "x", "south": "x"}
SUPPLIES = ("VDD", "VSS")
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")
SAME = 0.5                              # DEF units: positions closer than this are equal


def microns(value, units):
    return value / units


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}" if caption else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell)
            lead = "   * -" if index == 0 else "     -"
            lines.append(f"{lead} {text}" if text else lead)
    return lines


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown_path(path):
    absolute = os.path.abspath(path)
    root = repository_root()
    return os.path.relpath(absolute, root) if absolute.startswith(root + os.sep) else path


# OUTLINE


def outline_rows(lef, layout):
    units = layout.units
    die = layout.die
    core = layout.core_box()
    width = microns(die[2] - die[0], units)
    height = microns(die[3] - die[1], units)
    inset = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    rows = [
        ["Die", f"{number(width)} x {number(height)} um, {number(width * height, 1)} um2"],
        ["Origin", f"lower-left corner of the die at ({number(microns(die[0], units))}, "
                   f"{number(microns(die[1], units))}), block in R0"],
        ["Core", f"({number(microns(core[0], units))}, {number(microns(core[1], units))}) to "
                 f"({number(microns(core[2], units))}, {number(microns(core[3], units))}) um, "
                 f"{number(microns(core[2] - core[0], units))} x {number(microns(core[3] - core[1], units))} um"],
        ["Core inset west, south, east, north", ", ".join(number(microns(value, units)) for value in inset) + " um"],
    ]

    shapes = {}
    for pin in layout.pins.values():
        if pin.is_supply:
            continue
        for layer, rect in pin.absolute_shapes():
            size = (microns(rect[2] - rect[0], units), microns(rect[3] - rect[1], units))
            shapes.setdefault(layer, {}).setdefault(size, 0)
            shapes[layer][size] += 1
    if not shapes:
        raise LayoutError(f"{layout.path}: no placed signal pin")
    for layer in sorted(shapes, key=lef.layer_index):
        sizes = sorted(shapes[layer].items(), key=lambda item: -item[1])
        text = ", ".join(f"{count:,} of {size[0]:.3f} x {size[1]:.3f} um" for size, count in sizes)
        rows.append([f"Signal pins on {layer}", text])

    masters = {}
    cells = 0
    flavours = {}
    for component in layout.components.values():
        macro = lef.macro(component.master)
        if macro.kind == "block":
            masters[macro.name] = masters.get(macro.name, 0) + 1
        elif macro.kind == "cell":
            cells += 1
            match = VT_PATTERN.search(macro.name)
            flavour = match.group(1) if match else "other"
            flavours[flavour] = flavours.get(flavour, 0) + 1
    if not cells:
        raise LayoutError(f"{layout.path}: no standard cells in COMPONENTS")
    rows.append(["Macros", ", ".join(f"{count} ``{name}``" for name, count in sorted(masters.items()))])
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "other": "other"}
    shares = ", ".join(f"{names[key]} {100.0 * flavours.get(key, 0) / cells:.1f}%"
                       for key in ("R", "L", "SL", "other") if key != "other" or key in flavours)
    rows.append(["Standard cells by threshold", f"{cells:,} cells without fill and taps: {shares}"])
    return rows, masters


# PINS BY EDGE


def pin_edge(layout, rect):
    die = layout.die
    touching = []
    if rect[0] <= die[0]:
        touching.append("west")
    if rect[2] >= die[2]:
        touching.append("east")
    if rect[1] <= die[1]:
        touching.append("south")
    if rect[3] >= die[3]:
        touching.append("north")
    if len(touching) != 1:
        return None
    return touching[0]


def pin_rows(lef, layout):
    units = layout.units
    groups = {}
    for pin in layout.pins.values():
        if pin.is_supply:
            continue
        shapes = pin.absolute_shapes()
        if not shapes:
            raise LayoutError(f"pin {pin.name} is not placed")
        layer, rect = shapes[0]
        edge = pin_edge(layout, rect)
        if edge is None:
            raise LayoutError(f"pin {pin.name} at {rect} does not touch exactly one die edge")
        axis = EDGE_AXIS[edge]
        position = (rect[0] + rect[2]) / 2 if axis == "x" else (rect[1] + rect[3]) / 2
        match = BUS_BIT.match(pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        group = groups.setdefault((edge, base), {"bits": [], "layers": set(), "directions": set()})
        group["bits"].append((bit, position))
        group["layers"].add(layer)
        group["directions"].add((pin.direction or "").lower())

    tables = {edge: [] for edge in EDGES}
    for (edge, base), group in groups.items():
        bits = sorted(group["bits"], key=lambda item: -1 if item[0] is None else item[0])
        layers = ", ".join(sorted(group["layers"], key=lef.layer_index))
        direction = ", ".join(sorted(group["directions"]))
        if bits[0][0] is None:
            if len(bits) != 1:
                raise LayoutError(f"port {base} has several pins on the {edge} edge")
            position = bits[0][1]
            tables[edge].append((position, [f"``{base}``", direction, layers, number(microns(position, units)),
                                            "", ""]))
            continue
        indexes = [bit for bit, _ in bits]
        if indexes != list(range(indexes[0], indexes[-1] + 1)):
            name = f"``{base}`` bits {', '.join(str(index) for index in indexes)}"
        else:
            name = f"``{base}[{indexes[-1]}:{indexes[0]}]``"
        positions = [position for _, position in bits]
        steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
        if len(positions) == 1:
            pitch = ""
        elif not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            pitch = "not in bit order"
        else:
            sizes = [abs(step) for step in steps]
            low, high = min(sizes), max(sizes)
            pitch = number(microns(low, units)) if high - low < SAME else \
                f"{number(microns(low, units))} to {number(microns(high, units))}"
        tables[edge].append((min(positions), [name, direction, layers, number(microns(positions[0], units)),
                                              number(microns(positions[-1], units)), pitch]))
    return {edge: [row for _, row in sorted(rows, key=lambda item: item[0])] for edge, rows in tables.items()}


# RESERVED M7 TRACKS


def reserved_rows(lef, layout, settings, track_file):
    units = layout.units
    layer = settings.get("reserved_layer", "M7")
    period = int(settings["reserved_period"])
    phase = int(settings["reserved_index"])
    info = lef.layers.get(layer)
    if info is None or info.width is None or info.direction != "VERTICAL":
        raise LayoutError(f"{layer} is not a vertical layer with a width in the technology LEF")
    offset, pitch = kit_grid(lef, layer, track_file)
    offset = round(offset * units)
    pitch = round(pitch * units)
    width = round(info.width * units)
    base = layout.die[0] + offset
    count = (layout.die[2] - width // 2 - base) // pitch + 1
    reserved = [base + index * pitch for index in range(count) if index % period == phase]
    if not reserved:
        raise LayoutError(f"no reserved {layer} track across the die")

    present = set()
    for track in layout.tracks:
        if track["axis"] == "X" and layer in track["layers"]:
            present.update(track["start"] + index * track["step"] for index in range(track["count"]))
    if not present:
        raise LayoutError(f"{layout.path}: no TRACKS X for {layer}")
    left_out = [x for x in reserved if x not in present]

    full = set()
    for blockage in layout.blockages:
        if blockage["kind"] != "LAYER" or blockage["layer"] != layer:
            continue
        rect = blockage["rect"]
        if rect[1] <= layout.die[1] and rect[3] >= layout.die[3]:
            full.update(x for x in reserved if rect[0] <= x - width // 2 and x + width // 2 <= rect[2])
    covered = len(full)

    step = period * pitch
    rows = [
        [f"Kit's {layer} tracks (vertical)", f"x = {number(microns(base, units))} + "
                                            f"{number(microns(pitch, units))} n um"],
        ["Reserved tracks", f"every third, n = {phase} modulo {period}: x = {number(microns(reserved[0], units))} + "
                            f"{number(microns(step, units))} k um, k = 0 to {len(reserved) - 1} "
                            f"(last at x = {number(microns(reserved[-1], units))} um)"],
        ["Reserved tracks left out of the DEF's tracks", f"{len(left_out):,} of {len(reserved):,}"],
        [f"Routing blockage on {layer} over the whole die height", f"{covered:,} of {len(reserved):,} reserved "
                                                                   f"tracks, each {number(microns(width, units))} "
                                                                   f"um wide"],
    ]
    if len(left_out) != len(reserved) or covered != len(reserved):
        raise LayoutError(f"{len(reserved) - len(left_out)} reserved {layer} tracks are still in the DEF and "
                          f"{len(reserved) - covered} have no full-height blockage")
    return rows


# SUPPLIES


def supply_rows(layout, settings):
    units = layout.units
    strap_pitch = round(float(settings["strap_pitch"]) * units)
    offsets = {"VDD": round(float(settings["vdd_strap_offset"]) * units),
               "VSS": round(float(settings["vss_strap_offset"]) * units)}
    rows = []
    totals = []
    for net in SUPPLIES:
        pin = layout.pins.get(net)
        net_shapes = layout.special_nets.get(net)
        if pin is None or net_shapes is None:
            raise LayoutError(f"{layout.path}: no supply pin or special net {net}")
        straps = {}
        strap_widths = set()
        for layer, x0, y0, x1, y1, width, _, _ in net_shapes.wires:
            if layer == "M6" and y0 == y1:
                low, high = straps.get(y0, (min(x0, x1), max(x0, x1)))
                straps[y0] = (min(low, x0, x1), max(high, x0, x1))
                strap_widths.add(width)
        if not straps:
            raise LayoutError(f"{layout.path}: {net} has no M6 strap")
        landings = {}
        sizes = set()
        for layer, rect in pin.absolute_shapes():
            sizes.add(f"{microns(rect[2] - rect[0], units):.3f} x {microns(rect[3] - rect[1], units):.3f} um on {layer}")
            centre_x = (rect[0] + rect[2]) / 2
            centre_y = (rect[1] + rect[3]) / 2
            row = next((y for y in straps if abs(y - centre_y) < SAME), None)
            if row is None:
                raise LayoutError(f"{net} landing at ({microns(centre_x, units):.3f}, {microns(centre_y, units):.3f})"
                                  f" um is over no M6 strap of {net}")
            landings.setdefault(row, []).append(centre_x)
        for y in sorted(straps):
            steps = (y - offsets[net]) / strap_pitch
            under_top = abs(steps - round(steps)) * strap_pitch < SAME
            found = sorted(landings.get(y, []))
            if found and not under_top:
                raise LayoutError(f"{net} landings on the M6 strap at y = {microns(y, units):.3f} um are not under "
                                  f"the top's M8 strap ({net} at {microns(offsets[net], units)} + "
                                  f"{microns(strap_pitch, units)} k um from the block's origin)")
            top = (f"{microns(offsets[net], units):g} + {microns(strap_pitch, units):g} x {round(steps)}"
                   if under_top else "none")
            low, high = straps[y]
            rows.append([net, number(microns(y, units)), top,
                         f"{number(microns(low, units))} to {number(microns(high, units))}",
                         f"{len(found):,}",
                         f"{number(microns(found[0], units))} to {number(microns(found[-1], units))}"
                         if found else "no landing"])
        total = sum(len(found) for found in landings.values())
        widths = ", ".join(number(microns(width, units)) for width in sorted(strap_widths))
        totals.append([net, "all", "", f"{widths} um wide", f"{total:,}", ", ".join(sorted(sizes))])
    return rows + totals


# SCAN CHAINS


def scan_tracer():
    path = os.path.join(repository_root(), "tests", "netlist", "scan_chains.py")
    spec = importlib.util.spec_from_file_location("scan_chains", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def scan_rows(lef, layout):
    tracer = scan_tracer()
    connectivity = Connectivity(lef, layout)
    indexes = sorted(int(match.group(1)) for match in map(tracer.PORT.match, layout.pins) if match)
    if not indexes or indexes != list(range(len(indexes))):
        raise LayoutError(f"scan_in ports {indexes} are not numbered from 0 without a gap")
    faults = []
    chains = {}
    cache = {}
    for index in indexes:
        result = tracer.trace(connectivity, layout, index, faults)
        if result is None:
            continue
        flops, inverted = result
        clock = tracer.clock_root(connectivity, flops[0], "CLK", cache) if flops else None
        chains[index] = (clock or "none", len(flops), inverted)
    if faults:
        raise LayoutError("; ".join(faults))
    scan_flops = sum(1 for component in layout.components.values() if tracer.is_scan_flop(component.master))
    on_chains = sum(length for _, length, _ in chains.values())

    groups = {}
    for index, (clock, length, inverted) in chains.items():
        groups.setdefault((clock, length, inverted), []).append(index)
    rows = []
    for (clock, length, inverted), members in sorted(groups.items(), key=lambda item: (item[0][0], item[1][0])):
        rows.append([f"``{clock}``", spans(members), f"{length:,}", "inverted" if inverted else "true"])
    rows.append(["all", f"{len(chains)} chains", f"{on_chains:,} of {scan_flops:,} scan flops", ""])
    return rows


def spans(indexes):
    parts = []
    start = previous = indexes[0]
    for index in indexes[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        parts.append(str(start) if start == previous else f"{start} to {previous}")
        if index is not None:
            start = previous = index
    return ", ".join(parts)


# CLOCK TREE


def read_list_tables(path):
    """Header and rows of every list-table of an RST file."""
    tables = []
    rows = None
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is None or not line.strip() or line.strip().startswith(":"):
            continue
        elif line.startswith("   * -"):
            rows.append([line[6:].strip()])
        elif line.startswith("     -") and rows:
            rows[-1].append(line[6:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}"
        elif not line.startswith(" "):
            rows = None
        else:
            raise LayoutError(f"{path}:{line_number}: line not understood: {line}")
    return [(table[0], table[1:]) for table in tables if table]


CLOCK_HEADERS = (
    ["Clock", "Sinks", "Clock pins", "Mode", "Corner", "Insertion (ps)", "Spread (ps)"],
    ["Clock", "Mode", "Corner", "Earliest early to latest late arrival (ps)", "Setup skew (ps)", "Hold skew (ps)"],
)


def clock_tables(path, def_digest):
    if not os.path.isfile(path):
        raise LayoutError(f"clock table {path} does not exist (make skew writes it)")
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(r"sha256 ([0-9a-f]{12})", text)
    if not match:
        raise LayoutError(f"{path}: no sha256 of the layout it was made from")
    if not def_digest.startswith(match.group(1)):
        raise LayoutError(f"{path} was made from the layout {match.group(1)}, not from this DEF ({def_digest[:12]})")
    found = []
    tables = read_list_tables(path)
    for header in CLOCK_HEADERS:
        table = next((rows for head, rows in tables if head == header), None)
        if table is None or any(len(row) != len(header) for row in table):
            raise LayoutError(f"{path}: no table with the columns {', '.join(header)}")
        found.append((header, table))
    return found


# SIGN-OFF REPORT


def read_report(path, def_path, def_digest):
    if not os.path.isfile(path):
        raise LayoutError(f"sign-off report {path} does not exist")
    with open(path, encoding="utf-8") as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    digests = [digest for name, digest in inputs.items() if name.endswith(".def")]
    if def_digest not in digests:
        named = ", ".join(f"{name} {digest[:12]}" for name, digest in inputs.items() if name.endswith(".def"))
        raise LayoutError(f"{path} signed off {named or 'no DEF'}, not {def_path} ({def_digest[:12]})")
    for check in ("clocks", "power", "ir"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status != "pass":
            raise LayoutError(f"{path}: check {check} is {status or 'missing'}, not pass")
    return report


def item_text(report, check, name):
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return item["text"]
    raise LayoutError(f"sign-off report: check {check} has no item {name}")


def figure_value(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise LayoutError(f"sign-off report: no figure {name}")
    return float(value)


def arrival_rows(report):
    pattern = re.compile(r"^clock_arrival_(\w+?)_(func|shift)_(SS|TT|FF)_ns$")
    found = {}
    for name in report["figures"]:
        match = pattern.match(name)
        if match:
            clock, mode, corner = match.groups()
            text = item_text(report, "clocks", f"port_skew/{mode}/{corner}/{clock}")
            skew = re.match(r"^([0-9.eE+-]+) ns \(at most ([0-9.eE+-]+)\)", text)
            if not skew:
                raise LayoutError(f"sign-off report: port skew not understood: {text}")
            found[clock, corner, mode] = (1000 * figure_value(report, name), 1000 * float(skew.group(1)),
                                          1000 * float(skew.group(2)))
    if not found:
        raise LayoutError("sign-off report: no clock_arrival figures")
    rows = []
    order = {"SS": 0, "TT": 1, "FF": 2}
    for clock, corner in sorted({(key[0], key[1]) for key in found}, key=lambda key: (key[0], order[key[1]])):
        modes = {mode: found[clock, corner, mode] for mode in ("func", "shift") if (clock, corner, mode) in found}
        arrivals = {(round(value[0], 1), round(value[1], 1)) for value in modes.values()}
        if len(arrivals) == 1:
            arrival, skew = arrivals.pop()
            limits = ", ".join(f"{value[2]:.1f} ({mode})" for mode, value in modes.items())
            rows.append([f"``{clock}``", ", ".join(modes), corner, f"{arrival:.1f}", f"{skew:.1f}", limits])
        else:
            for mode, value in modes.items():
                rows.append([f"``{clock}``", mode, corner, f"{value[0]:.1f}", f"{value[1]:.1f}", f"{value[2]:.1f}"])
    return rows


def power_rows(report, masters, limits):
    total = figure_value(report, "power_mw")
    run = item_text(report, "power", "total")
    match = re.match(r"^[0-9.]+ mW on the run (.+)$", run)
    if not match:
        raise LayoutError(f"sign-off report: power total not understood: {run}")
    assumed_mw = limits.get("power", {}).get("macro_mw", {})
    missing = sorted(set(masters) - set(assumed_mw))
    if missing:
        raise LayoutError(f"limits: no macro_mw for {', '.join(missing)}")
    assumed = sum(count * float(assumed_mw[name]) for name, count in masters.items())
    parts = ", ".join(f"{count} x {float(assumed_mw[name]):g} mW (``{name}``)" for name, count in sorted(masters.items()))
    groups = [("clock", "clock network"), ("sequential", "registers"), ("combinational", "logic"),
              ("macro", "macros"), ("pad", "pads")]
    rows = [["all", f"{total:.2f}"]]
    summed = 0.0
    for key, name in groups:
        value = figure_value(report, f"{key}_power_mw")
        summed += value
        if key == "pad" and value == 0.0:
            continue
        text = f"{value:.2f}"
        if key == "macro":
            text += f", of which {assumed:.1f} assumed: {parts}"
        rows.append([name, text])
    if abs(summed - total) > 0.01 * total:
        raise LayoutError(f"sign-off report: the power groups add to {summed:.2f} mW, not {total:.2f}")
    return rows, match.group(1)


def drop_rows(report):
    rows = []
    notes = " ".join(report["checks"]["ir"].get("notes", []))
    for net in SUPPLIES:
        text = item_text(report, "ir", f"drop/{net}")
        match = re.match(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$", text)
        if not match:
            raise LayoutError(f"sign-off report: IR drop not understood: {text}")
        drop, limit, millivolts, where, x, y = match.groups()
        sources = re.search(rf"{net} at the (\d+) points", notes)
        if not sources:
            raise LayoutError(f"sign-off report: no feed points of {net} in the IR notes")
        rows.append([net, f"{float(drop):.2f}", f"{float(millivolts):.2f}", f"``{where}`` at ({x}, {y}) um",
                     f"{int(sources.group(1)):,}", f"{float(limit):g}", f"{float(limit) - float(drop):.2f}"])
    return rows


# OUTPUT


def write(folder, name, head, lines):
    path = os.path.join(folder, name)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join([head, ""] + lines) + "\n")
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the layout")
    add_lef_arguments(parser)
    parser.add_argument("--clock-table", required=True, help="make skew's clock_tree.rst of the same layout")
    parser.add_argument("--signoff-report", required=True, help="report.json of the whole sign-off of the layout")
    parser.add_argument("--run", required=True, help="name of the layout's run in runs/runs.csv")
    parser.add_argument("--settings", default=flow_settings_path())
    parser.add_argument("--limits", default=os.path.join(repository_root(), "signoff", "tme.limits.toml"))
    parser.add_argument("--tracks", default=None, help="kit track set-up (default the kit's make_tracks.tcl)")
    parser.add_argument("-o", "--output", required=True, help="folder for the tables")
    arguments = parser.parse_args()

    settings = read_tcl_settings(arguments.settings)
    for key in ("strap_pitch", "vdd_strap_offset", "vss_strap_offset", "reserved_period", "reserved_index"):
        if key not in settings:
            raise LayoutError(f"{arguments.settings}: no setting {key}")
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)

    # LAYOUT
    lef, layout = load(arguments.def_file, arguments,
                       {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"})
    digest = sha256(arguments.def_file)
    source = f"{shown_path(arguments.def_file)} (sha256 {digest[:12]})"
    head = f".. Written by {GENERATOR} from {source}, layout {arguments.run}"
    outline, masters = outline_rows(lef, layout)
    pins = pin_rows(lef, layout)
    reserved = reserved_rows(lef, layout, settings, arguments.tracks or kit_track_file())
    supplies = supply_rows(layout, settings)
    chains = scan_rows(lef, layout)

    # CLOCKS AND SIGN-OFF
    clocks = clock_tables(arguments.clock_table, digest)
    report = read_report(arguments.signoff_report, arguments.def_file, digest)
    arrivals = arrival_rows(report)
    power, workload = power_rows(report, masters, limits)
    drops = drop_rows(report)

    os.makedirs(arguments.output, exist_ok=True)
    run = f"``{arguments.run}``"
    write(arguments.output, "outline.rst", head,
          list_table(f"Outline of layout {run}", ["Figure", "Value"], outline, widths=(30, 70)))

    lines = []
    for edge in EDGES:
        if not pins[edge]:
            continue
        axis = EDGE_AXIS[edge]
        if lines:
            lines.append("")
        lines += list_table(f"Pins on the {edge} edge of layout {run}, by {axis} from the origin",
                            ["Port", "Direction", "Layer", "First bit (um)", "Last bit (um)", "Pitch (um)"],
                            pins[edge], widths=(30, 12, 10, 16, 16, 16))
    write(arguments.output, "pins.rst", head, lines)

    write(arguments.output, "m7_tracks.rst", head,
          list_table(f"Reserved M7 tracks of layout {run}", ["Figure", "Value"], reserved, widths=(35, 65)))

    write(arguments.output, "supplies.rst", head,
          list_table(f"Supply straps and M7 landings of layout {run}",
                     ["Net", "M6 strap y (um)", "Top's M8 strap (um)", "M6 strap x (um)", "M7 landings",
                      "Landing x, first to last (um)"], supplies))

    lines = list_table(f"Insertion delay by sink group, layout {run}", *clocks[0]) + [""]
    lines += list_table(f"Skew between launch and capture, layout {run}", *clocks[1]) + [""]
    lines += list_table(f"Mean clock arrival at the registers, the port budgets' reference, layout {run}",
                        ["Clock", "Mode", "Corner", "Mean arrival (ps)", "Port register farthest from it (ps)",
                         "Limit (ps)"], arrivals)
    write(arguments.output, "clocks.rst", f"{head}; {shown_path(arguments.clock_table)} and "
          f"{shown_path(arguments.signoff_report)}", lines)

    write(arguments.output, "scan.rst", head,
          list_table(f"Scan chains of layout {run}", ["Clock", "Chains", "Flops per chain", "scan_out against scan_in"],
                     chains))

    lines = list_table(f"Power of layout {run} on {workload}", ["Group", "Power (mW)"], power, widths=(25, 75))
    lines += [""] + list_table(f"Static IR drop of layout {run}, ideal supplies at the landings",
                               ["Rail", "Drop (%)", "Drop (mV)", "Worst at", "Landings fed", "Limit (%)",
                                "Left for the top (%)"], drops)
    write(arguments.output, "power.rst", f"{head}; {shown_path(arguments.signoff_report)}", lines)
    return 0


if __name__ == "__main__":
    run_check(main)
