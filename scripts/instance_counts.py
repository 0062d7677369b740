#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import (LayoutError, add_lef_arguments, is_clock_gate, is_sequential, load,  # noqa: E402
                           run_check, unescape)

# Names that the placer, tree builder and repairs give to the cells they add
ADDED = (
    ("clock buffers", re.compile(r"^clkbuf_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers (setup, slew, ports)", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("logic rebuilt by setup repair", re.compile(r"^remap\d+$")),
    ("buffers of the fix stage", re.compile(r"^eco_buffer_\d+$")),
    # eco_cone_7 of release 1.1; unit-prefixed names of later ECOs (u_post_in.eco_1_2_cone_7)
    ("logic of the ECO's new cones", re.compile(r"^(u_[\w.]*\.)?eco_(\d+_\d+b?_)?cone_\d+$")),
    ("spare cells and their tie cells", re.compile(r"^spare_x\d+_y\d+_[a-z0-9]+_\d+$")),
)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def unit_of(name):
    unit = []
    for level in unescape(name).split(".")[:-1]:
        if not level.startswith("u_") or level.startswith(("u_sync_", "u_icg_")):
            break
        unit.append(level)
    return ".".join(unit) or "tme"


def layout_kinds(lef, layout):
    counts = collections.Counter()
    unknown = []
    for component in layout.components.values():
        macro = lef.macro(component.master)
        kind = macro.kind
        name = unescape(component.name)
        if kind == "block":
            counts["macros"] += 1
        elif kind in ("tap", "fill", "decap"):
            counts[{"tap": "taps and end caps", "fill": "fill", "decap": "decap"}[kind]] += 1
        elif is_clock_gate(component.master):
            counts["clock gates"] += 1
        else:
            for label, pattern in ADDED:
                if pattern.match(name):
                    counts[label] += 1
                    break
            else:
                if not (name.startswith("u_") or re.match(r"^_\d+_$", name) or "$" in name or "." in name):
                    unknown.append(name)
                counts["registers from synthesis" if is_sequential(component.master)
                       else "logic from synthesis"] += 1
    return counts, unknown


def netlist_units(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement.lstrip("\n"))
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.group(1), match.group(2).strip()
        pins = dict(PIN.findall(statement))
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = name
    if not instances:
        raise LayoutError(f"{path}: no cell instances found")

    # Logic is counted in the unit of the registers and macros that read it, the nearest first
    sinks = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net.strip() in drivers:
                sinks[drivers[net.strip()]].append(name)
    unit = {}
    frontier = []
    for name, (master, _) in instances.items():
        if is_sequential(master):
            unit[name] = unit_of(name)
            frontier.append(name)
        elif master.startswith("fake"):
            unit[name] = unit_of(unescape(name).rsplit(".", 1)[0])
            frontier.append(name)
    readers = collections.defaultdict(list)
    for driver, loads in sinks.items():
        for load in loads:
            readers[load].append(driver)
    while frontier:
        following = []
        for name in frontier:
            for driver in readers[name]:
                master = instances[driver][0]
                if driver in unit or is_sequential(master):
                    continue
                unit[driver] = unit[name]
                following.append(driver)
        frontier = following

    cells = collections.Counter()
    registers = collections.Counter()
    for name, (master, _) in instances.items():
        if master.startswith("fake"):
            continue
        owner = unit.get(name, "tme (to output ports only)")
        cells[owner] += 1
        if is_sequential(master):
            registers[owner] += 1
    return cells, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--netlist", required=True,
                        help="netlist of synthesis, or an ECO's patched netlist with its new cells, for the counts by unit")
    add_lef_arguments(parser)
    arguments = parser.parse_args()

    lef, layout = load(arguments.def_file, arguments, sections={"COMPONENTS"})
    counts, unknown = layout_kinds(lef, layout)
    if unknown:
        raise LayoutError(f"{len(unknown)} instances with names of no known kind, such as {unknown[:5]}")
    order = ["logic from synthesis", "registers from synthesis", "logic rebuilt by setup repair",
             "logic of the ECO's new cones", "clock gates",
             "clock buffers", "repair buffers (setup, slew, ports)", "port buffers", "hold buffers",
             "buffers of the fix stage", "spare cells and their tie cells"]
    placed = sum(counts[label] for label in order)
    print(f"placed instances of {arguments.def_file} by kind")
    for label in order:
        print(f"{counts[label]:8d}  {label}")
    print(f"{placed:8d}  standard cells in all")
    for label in ("taps and end caps", "fill", "decap", "macros"):
        print(f"{counts[label]:8d}  {label}")

    cells, registers = netlist_units(arguments.netlist)
    print(f"\ncells and registers by unit in {arguments.netlist} (logic in the unit of the registers that read it)")
    print(f"{'unit':28s} {'cells':>8s} {'registers':>10s}")
    for unit in sorted(cells, key=lambda unit: -cells[unit]):
        print(f"{unit:28s} {cells[unit]:8d} {registers[unit]:10d}")
    print(f"{'all':28s} {sum(cells.values()):8d} {sum(registers.values()):10d}")
    return False


if __name__ == "__main__":
    run_check(main)
