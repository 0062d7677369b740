#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))

from layout_reader import (LayoutError, add_lef_arguments, is_sequential, read_lefs, run_check,  # noqa: E402
                           unescape)

PIXELS_PER_MICRON = 8
FONT = "DejaVu-Sans"
POINT_SIZE = 26
MACRO_COLOUR = (72, 80, 96)

# Qualitative colours for the units, given in order of their names
UNIT_COLOURS = (
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
    (227, 119, 194), (188, 189, 34), (23, 190, 207), (174, 199, 232), (255, 187, 120), (152, 223, 138),
)

# Cells that the flow adds after synthesis, drawn in greys (names as scripts/instance_counts.py reads them)
ADDED = (
    ("clock tree", re.compile(r"^clkbuf_"), (64, 64, 64)),
    ("hold buffers", re.compile(r"^hold\d+$"), (128, 128, 128)),
    ("repair and port buffers", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|input|output)\d+$"),
     (176, 176, 176)),
)
FILL_COLOUR = (226, 226, 226)


# DEF
def read_placement(path):
    """Die box, {instance: (master, x, y, orient)} and the pin connections of every net, from one pass."""
    if not os.path.isfile(path):
        raise LayoutError(f"DEF {path} does not exist")
    units = None
    die = None
    components = {}
    nets = []
    section = None
    statement = []
    connections = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                place = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED")]
                if statement[0] != "-" or not place:
                    raise LayoutError(f"{path}: component not placed: {' '.join(statement[:8])}")
                at = place[0]
                components[unescape(statement[1])] = (statement[2], int(statement[at + 2]), int(statement[at + 3]),
                                                      statement[at + 5])
                statement = []
            elif section == "NETS":
                if words[0] == "-":
                    connections = []
                    nets.append(connections)
                    words = words[2:]
                if connections is not None:
                    # Pins come first; routes, from the first '+', are passed over
                    for index, word in enumerate(words):
                        if word in ("+", ";"):
                            connections = None
                            break
                        if word == "(" and words[index + 1] != "PIN":
                            connections.append((unescape(words[index + 1]), words[index + 2]))
    if units is None or die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if not components:
        raise LayoutError(f"{path}: no placed component")
    if not nets:
        raise LayoutError(f"{path}: no NETS section")
    return units, die, components, nets


# UNITS
def unit_of(name, wrappers):
    """First level of the name, or two for a unit that holds sub-units of its own; a macro's wrapper joins its parent."""
    levels = []
    for level in name.split(".")[:-1]:
        if not level.startswith("u_") or level.startswith(("u_sync_", "u_icg_")):
            break
        levels.append(level)
    while levels and ".".join(levels) in wrappers:
        levels.pop()
    return ".".join(levels[:2]) or "top level"


def cell_units(lef, components, nets):
    """Unit of every cell: registers and macros by name, other cells by the registers that read them, nearest first."""
    wrappers = set()
    for name, (master, *_) in components.items():
        if lef.macro(master).kind == "block":
            wrappers.add(name.rsplit(".", 1)[0])
    drivers = collections.defaultdict(list)
    for connections in nets:
        sources = [instance for instance, pin in connections
                   if lef.macro(components[instance][0]).pins[pin].direction == "OUTPUT"]
        for instance, pin in connections:
            if lef.macro(components[instance][0]).pins[pin].direction != "OUTPUT":
                drivers[instance].extend(sources)
    unit = {}
    frontier = []
    for name, (master, *_) in components.items():
        if is_sequential(master) or lef.macro(master).kind == "block":
            unit[name] = unit_of(name, wrappers)
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for driver in drivers[name]:
                if driver in unit:
                    continue
                unit[driver] = unit[name]
                following.append(driver)
        frontier = following
    return unit, wrappers


def cell_class(name, master, lef):
    kind = lef.macro(master).kind
    if kind == "block":
        return "macro"
    if kind in ("fill", "tap", "decap"):
        return "fill and taps"
    for label, pattern, _ in ADDED:
        if pattern.match(name):
            return label
    return None


# DRAWING
def canvas(die, units):
    width = round((die[2] - die[0]) / units * PIXELS_PER_MICRON)
    height = round((die[3] - die[1]) / units * PIXELS_PER_MICRON)
    return numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def pixel_box(box, die, units, height):
    """DEF box to (row0, row1, column0, column1), north up."""
    scale = PIXELS_PER_MICRON / units
    column0 = int(round((box[0] - die[0]) * scale))
    column1 = max(column0 + 1, int(round((box[2] - die[0]) * scale)))
    row0 = height - max(1, int(round((box[3] - die[1]) * scale)))
    row1 = height - int(round((box[1] - die[1]) * scale))
    return max(row0, 0), max(row1, row0 + 1), max(column0, 0), column1


def legend_draws(entries, width, top):
    """ImageMagick draw strings for rows of coloured squares and their labels below the picture."""
    per_row = 4
    step = width // per_row
    line = int(POINT_SIZE * 1.6)
    draws = []
    for index, (label, colour) in enumerate(entries):
        x = 20 + (index % per_row) * step
        y = top + 20 + (index // per_row) * line
        draws += ["-fill", "rgb(%d,%d,%d)" % colour, "-stroke", "black",
                  "-draw", f"rectangle {x},{y} {x + POINT_SIZE},{y + POINT_SIZE}",
                  "-stroke", "none", "-fill", "black",
                  "-draw", f"text {x + POINT_SIZE + 12},{y + POINT_SIZE - 3} '{label}'"]
    rows = (len(entries) + per_row - 1) // per_row
    return draws, top + 40 + rows * line


def write_png(image, png_file, draws, height):
    """Picture plus annotations through ImageMagick; the canvas grows downward to the given height."""
    rows, columns, _ = image.shape
    with tempfile.NamedTemporaryFile(suffix=".ppm", dir=os.path.dirname(os.path.abspath(png_file))) as raw:
        raw.write(b"P6 %d %d 255\n" % (columns, rows))
        raw.write(image.tobytes())
        raw.flush()
        command = ["convert", raw.name, "-background", "white", "-gravity", "NorthWest",
                   "-extent", f"{columns}x{height}", "+gravity", "-font", FONT, "-pointsize", str(POINT_SIZE)]
        subprocess.run(command + draws + [png_file], check=True)


def macro_labels(macros, die, units, height):
    """Wrapper names along each macro, white on the macro colour."""
    draws = ["-fill", "white", "-stroke", "none"]
    for name, box in macros:
        row0, row1, column0, column1 = pixel_box(box, die, units, height)
        label = name.split(".")[-2] if "." in name else name
        x = (column0 + column1) // 2 + POINT_SIZE // 3
        y = (row0 + row1) // 2 + len(label) * POINT_SIZE // 4
        draws += ["-draw", f"translate {x},{y} rotate -90 text 0,0 '{label}'"]
    return draws


def check_drawn(image, entries):
    """Every colour of the legend must be on the picture; an empty class means a name or a reader went wrong."""
    for label, colour in entries:
        if not numpy.any(numpy.all(image == numpy.array(colour, dtype=numpy.uint8), axis=2)):
            raise LayoutError(f"no pixel of '{label}' was drawn")


# PICTURE BY UNIT
def draw_units(arguments):
    lef = read_lefs(arguments)
    units, die, components, nets = read_placement(arguments.def_file)
    unit, _ = cell_units(lef, components, nets)
    image = canvas(die, units)
    height = image.shape[0]

    classes = {}
    counts = collections.Counter()
    for name, (master, *_) in components.items():
        kind = cell_class(name, master, lef)
        if kind is None:
            kind = unit.get(name, "top level")
        classes[name] = kind
        counts[kind] += 1
    greys = {label for label, _, _ in ADDED} | {"macro", "fill and taps", "top level"}
    unit_names = sorted(kind for kind in counts if kind not in greys)
    if not unit_names:
        raise LayoutError(f"{arguments.def_file}: no cell of any unit (no register named u_...)")
    if len(unit_names) + 1 > len(UNIT_COLOURS):
        raise LayoutError(f"{len(unit_names)} units and only {len(UNIT_COLOURS)} colours")
    colours = {name: UNIT_COLOURS[index] for index, name in enumerate(unit_names + ["top level"])}
    colours.update({label: colour for label, _, colour in ADDED})
    colours["fill and taps"] = FILL_COLOUR
    colours["macro"] = MACRO_COLOUR

    # Fill first, macros last, so that nothing small hides under them
    order = {"fill and taps": 0, "macro": 2}
    macros = []
    for name in sorted(components, key=lambda name: order.get(classes[name], 1)):
        master, x, y, orient = components[name]
        cell = lef.macro(master)
        width = round(cell.width * units)
        tall = round(cell.height * units)
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        box = (x, y, x + width, y + tall)
        row0, row1, column0, column1 = pixel_box(box, die, units, height)
        image[row0:row1, column0:column1] = colours[classes[name]]
        if classes[name] == "macro":
            macros.append((name, box))

    entries = [(f"{name} {counts[name]:,}", colours[name]) for name in unit_names + ["top level"] if counts[name]]
    entries += [(f"{label} {counts[label]:,}", colour) for label, _, colour in ADDED if counts[label]]
    if counts["fill and taps"]:
        entries.append((f"fill and taps {counts['fill and taps']:,}", FILL_COLOUR))
    entries.append((f"macros {counts['macro']}", MACRO_COLOUR))
    check_drawn(image, entries)
    for name in unit_names:
        print(f"{name:20s} {counts[name]:8d}")
    for label in ["top level"] + [label for label, _, _ in ADDED] + ["fill and taps", "macro"]:
        print(f"{label:20s} {counts[label]:8d}")

    draws, total = legend_draws(entries, image.shape[1], height)
    write_png(image, arguments.png_file, macro_labels(macros, die, units, height) + draws, total)


# CONGESTION MAP
# Share of each gcell's tracks that routes, straps and pins take, over the layers of one direction; the busier
# direction is drawn. White is free, red is full, purple is over.
HEAT = ((0.0, (255, 255, 255)), (0.5, (255, 236, 160)), (0.75, (253, 174, 97)), (0.9, (215, 48, 39)),
        (1.0, (165, 0, 38)), (1.2, (84, 39, 143)))


def heat_colour(ratio):
    """RGB arrays for an array of ratios, by straight lines between the stops of HEAT."""
    stops = numpy.array([stop for stop, _ in HEAT])
    result = numpy.empty(ratio.shape + (3,), dtype=numpy.uint8)
    for channel in range(3):
        values = numpy.array([colour[channel] for _, colour in HEAT], dtype=float)
        result[..., channel] = numpy.interp(ratio, stops, values).round()
    return result


def read_grid(path):
    if not os.path.isfile(path):
        raise LayoutError(f"gcell grid {path} does not exist")
    units = die = columns = rows = None
    macros = []
    directions = {}
    capacity = collections.defaultdict(dict)
    usage = collections.defaultdict(dict)
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "units":
                units = int(words[1])
            elif key == "die":
                die = tuple(int(word) for word in words[1:5])
            elif key == "columns":
                columns = numpy.array([int(word) for word in words[1:]])
            elif key == "rows":
                rows = numpy.array([int(word) for word in words[1:]])
            elif key == "macro":
                macros.append((words[1], tuple(int(word) for word in words[2:6]), set(words[6:])))
            elif key == "layer":
                directions[words[1]] = words[2]
            elif key in ("capacity", "usage"):
                values = numpy.array([int(word) for word in words[3:]])
                if columns is None or len(values) != len(columns):
                    raise LayoutError(f"{path}:{number}: {len(values)} values, not one per column")
                (capacity if key == "capacity" else usage)[words[1]][int(words[2])] = values
            else:
                raise LayoutError(f"{path}:{number}: line not understood: {line.strip()[:60]}")
    if None in (units, die) or columns is None or rows is None or not directions:
        raise LayoutError(f"{path}: no units, die, grid or layer")
    grids = {}
    for layer in directions:
        if len(capacity[layer]) != len(rows) or len(usage[layer]) != len(rows):
            raise LayoutError(f"{path}: layer {layer} lacks rows of the grid")
        grids[layer] = (numpy.array([capacity[layer][row] for row in range(len(rows))]),
                        numpy.array([usage[layer][row] for row in range(len(rows))]))
    return units, die, columns, rows, macros, directions, grids


def draw_congestion(arguments):
    units, die, columns, rows, macros, directions, grids = read_grid(arguments.grid_file)

    # Over a macro the router counts every track of the layers that it blocks as taken, which would paint the
    # macros full; those layers are left out there, so that the map shows the routes over the macros.
    inside = {}
    for _, box, blocked in macros:
        row_range = (rows >= box[1]) & (numpy.append(rows[1:], die[3]) <= box[3])
        column_range = (columns >= box[0]) & (numpy.append(columns[1:], die[2]) <= box[2])
        for layer in blocked & set(directions):
            inside.setdefault(layer, numpy.zeros(grids[layer][0].shape, dtype=bool))
            inside[layer] |= row_range[:, None] & column_range[None, :]
    ratios = []
    for direction in ("HORIZONTAL", "VERTICAL"):
        layers = [layer for layer, way in directions.items() if way == direction]
        if not layers:
            raise LayoutError(f"{arguments.grid_file}: no {direction.lower()} layer")
        capacity = sum(numpy.where(inside.get(layer, False), 0, grids[layer][0]) for layer in layers)
        usage = sum(numpy.where(inside.get(layer, False), 0, grids[layer][1]) for layer in layers)
        ratios.append(numpy.where(capacity > 0, usage / numpy.maximum(capacity, 1), 0.0))
    ratio = numpy.maximum(*ratios)
    if not ratio.any():
        raise LayoutError(f"{arguments.grid_file}: every gcell is empty")

    image = canvas(die, units)
    height, width, _ = image.shape
    centres_x = die[0] + (numpy.arange(width) + 0.5) * units / PIXELS_PER_MICRON
    centres_y = die[3] - (numpy.arange(height) + 0.5) * units / PIXELS_PER_MICRON
    column = numpy.searchsorted(columns, centres_x, side="right") - 1
    row = numpy.searchsorted(rows, centres_y, side="right") - 1
    image[:] = heat_colour(ratio[row[:, None], column[None, :]])

    peak_row, peak_column = numpy.unravel_index(numpy.argmax(ratio), ratio.shape)
    peak_x = columns[peak_column] / units
    peak_y = rows[peak_row] / units
    busy = numpy.count_nonzero(ratio >= 0.9) / ratio.size
    print(f"gcells {ratio.shape[1]} x {ratio.shape[0]}, peak {ratio.max():.0%} at ({peak_x:.1f}, {peak_y:.1f}) um, "
          f"{busy:.1%} of gcells at 90% or more, {numpy.count_nonzero(ratio > 1.0)} over")

    outlines = ["-fill", "none", "-stroke", "rgb(%d,%d,%d)" % MACRO_COLOUR, "-strokewidth", "3"]
    for _, box, _ in macros:
        row0, row1, column0, column1 = pixel_box(box, die, units, height)
        outlines += ["-draw", f"rectangle {column0},{row0} {column1 - 1},{row1 - 1}"]

    # Colour bar with its stops
    top = height + 20
    bar = ["-stroke", "none"]
    left = 20
    bar_width = width - 40
    span = HEAT[-1][0]
    for step in range(bar_width):
        colour = heat_colour(numpy.array([step / bar_width * span]))[0]
        bar += ["-fill", "rgb(%d,%d,%d)" % tuple(colour), "-draw", f"line {left + step},{top} {left + step},{top + 24}"]
    bar += ["-fill", "black"]
    for stop, _ in HEAT:
        x = left + int(stop / span * bar_width)
        bar += ["-draw", f"line {x},{top + 24} {x},{top + 32}",
                "-draw", f"text {min(max(left, x - 30), width - 4 * POINT_SIZE)},{top + 36 + POINT_SIZE} '{stop:.0%}'"]
    caption = (f"tracks taken in the busier direction, peak {ratio.max():.0%} at ({peak_x:.0f}, {peak_y:.0f}) um, "
               f"{busy:.1%} of gcells at 90% or more")
    bar += ["-draw", f"text {left},{top + 48 + 2 * POINT_SIZE} '{caption}'"]
    write_png(image, arguments.png_file, outlines + bar, top + 64 + 2 * POINT_SIZE)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="standard cells coloured by unit, from a DEF")
    units.add_argument("def_file")
    units.add_argument("png_file")
    add_lef_arguments(units)
    congestion = commands.add_parser("congestion", help="global-route congestion, from flow/congestion.tcl's grid")
    congestion.add_argument("grid_file")
    congestion.add_argument("png_file")
    arguments = parser.parse_args()
    if arguments.command == "units":
        draw_units(arguments)
    else:
        draw_congestion(arguments)
    return False


if __name__ == "__main__":
    run_check(main)
