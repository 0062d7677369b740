#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import (SPARE_NAME, Connectivity, LayoutError, add_lef_arguments, attach_lef,  # noqa: E402
                           def_units, figure, finish_rows, flow_settings_path, is_clock_gate, is_scan_flop,
                           is_sequential, load, net_shapes, overlap, read_def, read_tcl_settings, run_check,
                           spare_kind, spare_plan, transform_rect, unescape)
from check_utilization import measure  # noqa: E402

RAM_MASTER = "fakeram_256x128"
REGFILE_MASTER = "fakeregfile_128x64"
TOP_LAYER = "M7"
PIN_SIDES = (
    ("west", ("hdr_*", "pl_*")),
    ("east", ("dma_*", "rsp_*")),
    ("north", ("post_*",)),
    ("south", ("ahb_*", "core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_*")),
)
# The pin layer of each edge, as the top's integration notes give it
PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
CHAINS = "core_clk:23,fab_clk:1"
# Where the router reached the register-file pins without markers
PIN_TRACK_INWARD_NM = (2, 8)
LISTED = 10
# Legalisation moves spares a few um; an island's cells stay within this distance of its centre in x and y
SPARE_SPREAD_UM = 10.0


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def note(self, text):
        print(text)


# OUTLINE AND UTILIZATION


def read_def_with_rows(path, lef):
    attach_lef(lef, def_units(path))
    layout = read_def(path, sections={"COMPONENTS"})
    finish_rows(layout, lef)
    return layout


def check_outline(layout, arguments, report):
    units = layout.units
    width = (layout.die[2] - layout.die[0]) / units
    height = (layout.die[3] - layout.die[1]) / units
    aspect = width / height
    figure("die_width_um", width)
    figure("die_height_um", height)
    figure("aspect_ratio", aspect)
    if len(layout.die_polygon) > 2:
        report.fail("the die is not a rectangle")
    if not arguments.aspect_min <= aspect <= arguments.aspect_max:
        report.fail(f"aspect ratio {aspect:.3f} (width over height) outside {arguments.aspect_min} to "
                    f"{arguments.aspect_max}; the long edges must be north and south")


def check_utilization(lef, layout, arguments, report):
    floorplan = arguments.floorplan_def
    if floorplan is None:
        sibling = os.path.join(os.path.dirname(arguments.def_file), "2_floorplan.def")
        floorplan = sibling if os.path.isfile(sibling) and sibling != arguments.def_file else None
    if floorplan:
        floorplan_layout = read_def_with_rows(floorplan, lef)
        if floorplan_layout.die != layout.die:
            report.fail(f"{floorplan} has another die than the placed DEF, so it is from another run")
        # The spares are placed after the floorplan, which sizes the core with their planned area
        figures = measure(lef, floorplan_layout)
        planned = max(0.0, planned_spare_area(lef, arguments) - figures["spare_area_um2"])
        utilization = 100.0 * (figures["std_cell_area_um2"] + planned) / figures["available_area_um2"]
        figure("floorplan_spare_area_planned_um2", planned)
        figure("floorplan_utilization_pct", utilization)
        if abs(utilization - arguments.util) > arguments.util_floorplan_tol:
            report.fail(f"utilization at floorplan ({floorplan}) {utilization:.2f}% with the planned spares, not "
                        f"within {arguments.util_floorplan_tol} of {arguments.util}%")
    else:
        report.note("no floorplan DEF beside the placed one: only the placed utilization is checked")
    figures = measure(lef, layout)
    figure("utilization_pct", figures["utilization_pct"])
    figure("density_padded_pct", figures["density_padded_pct"])
    low = arguments.util - arguments.util_below
    high = arguments.util + arguments.util_above
    if not low <= figures["utilization_pct"] <= high:
        report.fail(f"utilization {figures['utilization_pct']:.2f}% outside {low:.1f}% to {high:.1f}% "
                    f"(floorplan target {arguments.util}%)")


# MACROS


def pin_side(component, macro):
    """Side of the macro ('east' or 'west') that its signal pins face after orientation."""
    xs = []
    for pin in macro.signal_pins():
        for _, rect in pin.shapes:
            local = transform_rect(component.orient, rect, macro.width, macro.height)
            xs.append((local[0] + local[2]) / 2)
    if not xs:
        raise LayoutError(f"{macro.name} has no signal pin shapes in the LEF")
    width = macro.height if component.orient in ("E", "W", "FE", "FW") else macro.width
    centre = sum(xs) / len(xs)
    return "east" if centre > width / 2 else "west"


def classify(components, keys):
    """Split components by the first key that their unescaped name contains."""
    groups = {key: [] for key in keys}
    rest = []
    for component in components:
        name = unescape(component.name).lower()
        for key in keys:
            if key in name:
                groups[key].append(component)
                break
        else:
            rest.append(component)
    return groups, rest


def check_pairs(name, members, boxes, sides, arguments, report, units, lone_side=None):
    members = sorted(members, key=lambda component: boxes[component.name][0])
    pairs = 0
    for index in range(0, len(members) - 1, 2):
        west, east = members[index], members[index + 1]
        channel = (boxes[east.name][0] - boxes[west.name][2]) / units
        pairs += 1
        report.note(f"pair {name}: {west.name} {west.orient} pins {sides[west.name]} | "
                    f"channel {channel:.2f} um | {east.name} {east.orient} pins {sides[east.name]}")
        if sides[west.name] != "east" or sides[east.name] != "west":
            report.fail(f"{name} pair {west.name} ({west.orient}) and {east.name} ({east.orient}): pins do not face "
                        f"each other (west macro's pins face {sides[west.name]}, east macro's face {sides[east.name]})")
        if channel < arguments.min_channel:
            report.fail(f"{name} pair {west.name} and {east.name}: channel {channel:.2f} um below "
                        f"{arguments.min_channel} um")
    if len(members) % 2:
        lone = members[-1]
        report.note(f"{name}: {lone.name} {lone.orient} pins {sides[lone.name]} has no partner "
                    f"({len(members)} macros)")
        if lone_side and sides[lone.name] != lone_side:
            report.fail(f"{name}: the lone macro {lone.name} ({lone.orient}) has its pins {sides[lone.name]}, "
                        f"not {lone_side} towards the pair before it")
    return pairs


def check_macros(lef, layout, arguments, report):
    units = layout.units
    tolerance = round(arguments.edge_tol * units)
    core = layout.core_box()
    blocks = [component for component in layout.components.values()
              if lef.macro(component.master).kind == "block"]
    rams = [component for component in blocks if component.master == RAM_MASTER]
    regfiles = [component for component in blocks if component.master == REGFILE_MASTER]
    others = [component for component in blocks if component.master not in (RAM_MASTER, REGFILE_MASTER)]
    figure("macros", len(blocks))
    figure("macros_ram_256x128", len(rams))
    figure("macros_regfile_128x64", len(regfiles))
    if not blocks:
        report.fail("no macros in the DEF")
        return
    for component in others:
        report.fail(f"macro {component.name} of master {component.master} is not one of the plan's macros")
    if not 5 <= len(rams) <= 8:
        report.fail(f"{len(rams)} {RAM_MASTER} macros; the plan has 3 to 6 posted ways and 2 unexpected ways")
    if len(regfiles) != 6:
        report.fail(f"{len(regfiles)} {REGFILE_MASTER} macros; the plan has 6 (2 resume, 4 staging)")

    boxes = {}
    sides = {}
    for component in blocks:
        if not component.placed:
            report.fail(f"macro {component.name} is not placed")
            continue
        if component.status != "FIXED":
            report.fail(f"macro {component.name} is {component.status}, not FIXED")
        macro = lef.macro(component.master)
        boxes[component.name] = layout.component_box(component, lef)
        sides[component.name] = pin_side(component, macro)
        box = boxes[component.name]
        if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            report.fail(f"macro {component.name} at {[value / units for value in box]} is not inside the core "
                        f"{[value / units for value in core]}")
    placed = [component for component in blocks if component.name in boxes]

    # OVERLAPS AND KEEP-OUTS
    overlaps = 0
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            if overlap(boxes[first.name], boxes[second.name]):
                overlaps += 1
                report.fail(f"macros {first.name} and {second.name} overlap")
    figure("macro_overlaps", overlaps)
    keepouts = []
    for component in placed:
        box = boxes[component.name]
        halo = component.halo or (0, 0, 0, 0)
        keepouts.append((component.name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
    hard_blockages = [blockage["rect"] for blockage in layout.blockages
                      if blockage["kind"] == "PLACEMENT" and not blockage["soft"] and blockage["partial"] is None]
    intruders = []
    for component in layout.components.values():
        macro = lef.macro(component.master)
        if macro.kind == "block" or not component.placed:
            continue
        box = layout.component_box(component, lef)
        for name, keepout in keepouts:
            if overlap(box, keepout):
                intruders.append(f"{component.name} in the keep-out of {name}")
        for rect in hard_blockages:
            if overlap(box, rect):
                intruders.append(f"{component.name} in a placement blockage {[value / units for value in rect]}")
    figure("cells_in_keepouts", len(intruders))
    for text in intruders[:LISTED]:
        report.note(f"  {text}")
    if intruders:
        report.fail(f"{len(intruders)} cells in macro keep-outs or placement blockages")

    # NORTH ROW OF RAMS
    rams = [component for component in rams if component.name in boxes]
    regfiles = [component for component in regfiles if component.name in boxes]
    for component in rams:
        gap = core[3] - boxes[component.name][3]
        if gap > tolerance:
            report.fail(f"RAM {component.name} top edge {gap / units:.2f} um below the core's north edge")
    groups, rest = classify(rams, ("pt_way", "ux_way"))
    if rest:
        report.note(f"RAMs not named as posted or unexpected ways: {[component.name for component in rest]}; "
                    "paired by position")
        check_pairs("RAM", rams, boxes, sides, arguments, report, units)
    else:
        check_pairs("posted", groups["pt_way"], boxes, sides, arguments, report, units, lone_side="west")
        check_pairs("unexpected", groups["ux_way"], boxes, sides, arguments, report, units)
        if groups["pt_way"] and groups["ux_way"]:
            last_way = max(groups["pt_way"], key=lambda component: boxes[component.name][2])
            first_unexpected = min(groups["ux_way"], key=lambda component: boxes[component.name][0])
            gap = (boxes[first_unexpected.name][0] - boxes[last_way.name][2]) / units
            report.note(f"back to back: {last_way.name} pins {sides[last_way.name]} | {gap:.2f} um | "
                        f"{first_unexpected.name} pins {sides[first_unexpected.name]}")
            if max(boxes[c.name][2] for c in groups["pt_way"]) > boxes[first_unexpected.name][0]:
                report.fail("the posted ways are not all west of the unexpected ways")
            elif gap >= arguments.min_channel:
                report.fail(f"{gap:.2f} um between the last posted way {last_way.name} and the unexpected pair, "
                            "which stand back to back")
        if len(groups["ux_way"]) != 2:
            report.fail(f"{len(groups['ux_way'])} unexpected-store RAMs, the plan has 2")

    # EAST COLUMN OF REGISTER FILES
    if rams and regfiles:
        row_east = max(boxes[component.name][2] for component in rams)
        for component in regfiles:
            if boxes[component.name][0] < row_east:
                report.fail(f"register file {component.name} is not east of the RAM row (x "
                            f"{boxes[component.name][0] / units:.2f} < {row_east / units:.2f})")
    groups, rest = classify(regfiles, ("u_rs_", "u_ps_"))
    if rest or len(groups["u_rs_"]) != 2 or len(groups["u_ps_"]) != 4:
        report.note("register files not named as 2 resume and 4 staging macros; split by height")
        ordered = sorted(regfiles, key=lambda component: boxes[component.name][1])
        groups = {"u_ps_": ordered[:4], "u_rs_": ordered[4:]}
    for component in groups["u_rs_"]:
        gap = core[3] - boxes[component.name][3]
        if gap > tolerance:
            report.fail(f"resume macro {component.name} top edge {gap / units:.2f} um below the core's north edge")
    for component in groups["u_ps_"]:
        gap = boxes[component.name][1] - core[1]
        if gap > tolerance:
            report.fail(f"staging macro {component.name} bottom edge {gap / units:.2f} um above the core's south edge")
    for key, title in (("u_rs_", "resume"), ("u_ps_", "staging")):
        if not groups[key]:
            continue
        gap = core[2] - max(boxes[component.name][2] for component in groups[key])
        figure(f"{title}_east_gap_um", gap / units)
        if gap > tolerance:
            report.fail(f"the {title} macros stand {gap / units:.2f} um west of the core's east edge, "
                        "not flush with it")
    check_pairs("resume", groups["u_rs_"], boxes, sides, arguments, report, units)
    check_pairs("staging", groups["u_ps_"], boxes, sides, arguments, report, units)

    check_pin_tracks(lef, layout, placed, report)

    # PIN CHANNEL OF EVERY MACRO
    for component in placed:
        box = boxes[component.name]
        if sides[component.name] == "east":
            limit = core[2]
            for other in placed:
                other_box = boxes[other.name]
                if other is not component and other_box[1] < box[3] and box[1] < other_box[3] and other_box[0] >= box[2]:
                    limit = min(limit, other_box[0])
            free = limit - box[2]
        else:
            limit = core[0]
            for other in placed:
                other_box = boxes[other.name]
                if other is not component and other_box[1] < box[3] and box[1] < other_box[3] and other_box[2] <= box[0]:
                    limit = max(limit, other_box[2])
            free = box[0] - limit
        if free / units < arguments.min_channel:
            report.fail(f"macro {component.name}: pin channel {free / units:.2f} um on its {sides[component.name]} "
                        f"side, below {arguments.min_channel} um")


def check_pin_tracks(lef, layout, blocks, report):
    units = layout.units
    grids = [track for track in layout.tracks if track["axis"] == "X" and "M5" in track["layers"]]
    if not grids:
        report.fail("no M5 tracks in the DEF, so macro pin access is not known")
        return
    start, step = grids[0]["start"], grids[0]["step"]
    for component in blocks:
        macro = lef.macro(component.master)
        box = layout.component_box(component, lef)
        middle = (box[0] + box[2]) / 2
        offsets = set()
        for pin in macro.signal_pins():
            for _, rect in pin.shapes:
                local = transform_rect(component.orient, rect, macro.width, macro.height)
                centre = component.x + (local[0] + local[2]) / 2 * units
                track = start + round((centre - start) / step) * step
                offsets.add(round((track - centre if centre < middle else centre - track) / units * 1000))
        if not offsets:
            continue
        figure(f"macro_pin_track_inward_nm_{unescape(component.name)}", max(offsets, key=abs))
        outside = sorted(offset for offset in offsets if not PIN_TRACK_INWARD_NM[0] <= offset <= PIN_TRACK_INWARD_NM[1])
        if outside:
            report.fail(f"macro {component.name}: the nearest M5 track passes {outside[0]:+d} nm inward of a pin's "
                        f"centre, outside {PIN_TRACK_INWARD_NM[0]} to {PIN_TRACK_INWARD_NM[1]} nm")


# PINS


def parse_pin_rules(text):
    if not text:
        return PIN_SIDES
    rules = []
    for part in text.split(";"):
        side, patterns = part.split("=")
        rules.append((side.strip(), tuple(pattern.strip() for pattern in patterns.split(","))))
    return rules


def check_pin_spans(lef, layout, report):
    units = layout.units
    boxes = {unescape(component.name).lower(): layout.component_box(component, lef)
             for component in layout.components.values()
             if lef.macro(component.master).kind == "block" and component.placed}
    staging = [box for name, box in boxes.items() if "u_ps_" in name]
    resume = [box for name, box in boxes.items() if "u_rs_" in name]
    unexpected = sorted((box for name, box in boxes.items() if "ux_way" in name), key=lambda box: box[0])
    spans = []
    if staging and resume:
        spans.append((("dma_*", "rsp_*"), 1, max(box[3] for box in staging), min(box[1] for box in resume),
                      "between the staging and resume macros"))
    else:
        report.fail("no staging or resume macros to bound the east pins by")
    if len(unexpected) == 2:
        spans.append((("post_*",), 0, unexpected[0][2], unexpected[1][0], "over channel C"))
    else:
        report.fail(f"{len(unexpected)} unexpected-store RAMs, so channel C is not known")
    for patterns, axis, low, high, where in spans:
        outside = []
        for pin in layout.pins.values():
            if pin.is_supply or not any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in patterns):
                continue
            shapes = pin.absolute_shapes()
            if not shapes:
                continue
            if min(rect[axis] for _, rect in shapes) < low or max(rect[axis + 2] for _, rect in shapes) > high:
                outside.append(pin.name)
        figure(f"pins_outside_span_{patterns[0].rstrip('_*')}", len(outside))
        if outside:
            report.fail(f"{len(outside)} pins of {', '.join(patterns)} not {where} ({low / units:.2f} to "
                        f"{high / units:.2f} um), e.g. {sorted(outside)[:5]}")


def check_pins(lef, layout, arguments, report):
    units = layout.units
    die = layout.die
    rules = parse_pin_rules(arguments.pin_sides)
    tolerance = arguments.pin_edge_tol * units
    counts = {side: 0 for side, _ in rules}
    wrong = []
    signal_pins = [pin for pin in layout.pins.values() if not pin.is_supply]
    if not signal_pins:
        report.fail("no signal pins in the DEF")
        return
    for pin in signal_pins:
        expected = None
        for side, patterns in rules:
            if any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in patterns):
                expected = side
                break
        shapes = pin.absolute_shapes()
        if not shapes:
            wrong.append(f"{pin.name} is not placed")
            continue
        x0 = min(rect[0] for _, rect in shapes)
        y0 = min(rect[1] for _, rect in shapes)
        x1 = max(rect[2] for _, rect in shapes)
        y1 = max(rect[3] for _, rect in shapes)
        distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        side = min(distances, key=distances.get)
        if distances[side] > tolerance:
            wrong.append(f"{pin.name} is {distances[side] / units:.2f} um inside the die, on no edge")
        elif expected is None:
            wrong.append(f"{pin.name} matches no pin rule (on the {side} edge)")
        elif side != expected:
            wrong.append(f"{pin.name} is on the {side} edge, not {expected}")
        elif {layer for layer, _ in shapes} != {PIN_LAYERS[side]}:
            wrong.append(f"{pin.name} is on {'/'.join(sorted({layer for layer, _ in shapes}))}, not "
                         f"{PIN_LAYERS[side]} of the {side} edge")
        else:
            counts[side] += 1
    for side, _ in rules:
        figure(f"pins_{side}", counts[side])
        if counts[side] == 0:
            report.fail(f"no pin on the {side} edge")
    figure("pins_misplaced", len(wrong))
    for text in wrong[:LISTED]:
        report.note(f"  {text}")
    if wrong:
        report.fail(f"{len(wrong)} pins not on their edge")
    check_pin_spans(lef, layout, report)


# ROUTING LAYERS


def check_layers(lef, layout, report):
    top = lef.layer_index(TOP_LAYER)
    above = {}
    for net in list(layout.nets.values()) + list(layout.special_nets.values()):
        for layer, _, _ in net_shapes(layout, net):
            if lef.layer_index(layer) > top:
                above.setdefault(layer, []).append(net.name)
    for pin in layout.pins.values():
        for layer, _ in pin.absolute_shapes():
            if lef.layer_index(layer) > top:
                above.setdefault(layer, []).append(f"pin {pin.name}")
    total = sum(len(names) for names in above.values())
    figure("shapes_above_m7", total)
    for layer, names in sorted(above.items()):
        report.fail(f"{len(names)} shapes on {layer}, e.g. {sorted(set(names))[:5]}")


# SCAN CHAINS


def clock_root(connectivity, instance, pin, cache):
    """Block clock port reached backwards through buffers, inverters and clock gates, or None."""
    net = connectivity.pin_net.get((instance, pin))
    seen = set()
    while net is not None and net not in seen:
        if net in cache:
            for visited in seen:
                cache[visited] = cache[net]
            return cache[net]
        seen.add(net)
        driver = connectivity.driver(net)
        if driver is None:
            break
        driver_instance, driver_pin = driver
        if driver_instance == "PIN":
            for visited in seen:
                cache[visited] = driver_pin
            return driver_pin
        master = connectivity.master(driver_instance)
        if is_clock_gate(master.name):
            net = connectivity.pin_net.get((driver_instance, "CLK"))
            continue
        repeater = connectivity.repeater_pins(driver_instance)
        if repeater is None:
            break
        net = connectivity.pin_net.get((driver_instance, repeater[0]))
    for visited in seen:
        cache[visited] = None
    return None


def next_in_chain(connectivity, net, scan_in_pin):
    """Scan inputs and scan-out ports reached forwards from a net through buffers and inverters."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for instance, pin in connectivity.sinks(current):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = connectivity.master(instance)
            if is_scan_flop(master.name) and pin == scan_in_pin:
                found.append((instance, pin))
                continue
            repeater = connectivity.repeater_pins(instance)
            if repeater is not None and pin == repeater[0]:
                queue.append(connectivity.pin_net.get((instance, repeater[1])))
    return found


def check_scan(lef, layout, arguments, report):
    expected = {}
    for part in arguments.chains.split(","):
        clock, count = part.split(":")
        expected[clock] = int(count)
    total = sum(expected.values())
    connectivity = Connectivity(lef, layout)

    flops = {}
    latches_or_plain = []
    for component in layout.components.values():
        if is_sequential(component.master):
            if is_scan_flop(component.master):
                flops[component.name] = component
            else:
                latches_or_plain.append(component.name)
    figure("scan_flops", len(flops))
    figure("flops_without_scan", len(latches_or_plain))
    if latches_or_plain:
        report.fail(f"{len(latches_or_plain)} flops or latches are not scan flops, e.g. {latches_or_plain[:5]}")
    if not flops:
        report.fail("no scan flops in the DEF")
        return

    ports = sorted((name for name in layout.pins if name.startswith("scan_in")),
                   key=lambda name: int(name.split("[")[1].rstrip("]")) if "[" in name else -1)
    if len(ports) != total:
        report.fail(f"{len(ports)} scan_in ports, {total} chains expected")
    cache = {}
    on_chain = {}
    chains = []
    for port in ports:
        members = []
        net = layout.pins[port].net
        end = None
        problem = None
        while True:
            found = next_in_chain(connectivity, net, arguments.scan_in_pin)
            if len(found) != 1:
                problem = (f"after {members[-1] if members else port}: "
                           f"{'no scan input or scan_out reached' if not found else f'{len(found)} branches {found[:3]}'}")
                break
            instance, pin = found[0]
            if instance == "PIN":
                end = pin
                break
            if instance in on_chain:
                problem = f"{instance} is on chain {on_chain[instance]} already"
                break
            on_chain[instance] = port
            members.append(instance)
            outputs = [pin.name for pin in connectivity.master(instance).signal_pins() if pin.direction == "OUTPUT"]
            net = connectivity.pin_net.get((instance, outputs[0])) if outputs else None
        clocks = {clock_root(connectivity, member, "CLK", cache) for member in members}
        chains.append({"port": port, "members": members, "end": end, "problem": problem, "clocks": clocks})

    broken = [chain for chain in chains if chain["problem"]]
    for chain in broken:
        report.fail(f"chain from {chain['port']} is broken: {chain['problem']}")
    unchained = [name for name in flops if name not in on_chain]
    figure("scan_chains", len(chains))
    figure("scan_flops_unchained", len(unchained))
    if unchained:
        report.fail(f"{len(unchained)} scan flops on no chain, e.g. {unchained[:5]}")
    ends = {}
    for chain in chains:
        if chain["end"] is not None:
            ends.setdefault(chain["end"], []).append(chain["port"])
    for end, starts in ends.items():
        if len(starts) > 1:
            report.fail(f"{end} ends several chains: {starts}")
    by_clock = {}
    for chain in chains:
        if not chain["members"]:
            report.fail(f"chain from {chain['port']} holds no flop")
            continue
        if len(chain["clocks"]) != 1 or None in chain["clocks"]:
            report.fail(f"chain from {chain['port']} mixes clocks or has a flop whose clock is not traced "
                        f"to a port: {sorted(str(clock) for clock in chain['clocks'])}")
            continue
        clock = next(iter(chain["clocks"]))
        by_clock.setdefault(clock, []).append(chain)
        last = unescape(chain["members"][-1])
        if "u_sync" in last and "stage1_q" in last:
            report.fail(f"chain from {chain['port']} ends on a synchroniser's first stage {chain['members'][-1]}")
    for clock, count in expected.items():
        found = by_clock.get(clock, [])
        lengths = [len(chain["members"]) for chain in found]
        figure(f"scan_chains_{clock}", len(found))
        if lengths:
            figure(f"scan_chain_length_min_{clock}", min(lengths))
            figure(f"scan_chain_length_max_{clock}", max(lengths))
            if max(lengths) - min(lengths) > 1:
                report.fail(f"{clock} chains are not balanced: lengths {min(lengths)} to {max(lengths)}")
        if len(found) != count:
            report.fail(f"{len(found)} chains on {clock}, {count} expected")
    for clock in by_clock:
        if clock not in expected:
            report.fail(f"{len(by_clock[clock])} chains on unexpected clock {clock}")


# SPARE CELLS


def planned_spare_area(lef, arguments):
    columns, rows, island = spare_plan(read_tcl_settings(arguments.settings))
    area = sum(count * lef.macro(master).width * lef.macro(master).height for master, count in island.values())
    return columns * rows * area


def check_spares(lef, layout, arguments, report):
    """Every island of the plan on its grid point, with the plan's kinds and counts, its cells close together."""
    columns, rows, island = spare_plan(read_tcl_settings(arguments.settings))
    units = layout.units
    core = layout.core_box()
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / rows
    islands = {}
    differences = []
    for component in layout.components.values():
        match = SPARE_NAME.match(unescape(component.name))
        if not match:
            continue
        column, row, kind = int(match.group(1)), int(match.group(2)), match.group(3)
        if column >= columns or row >= rows or kind not in island:
            differences.append(f"{component.name} belongs to no island or kind of the plan")
            continue
        if spare_kind(component.master) != kind:
            differences.append(f"{component.name} is a {component.master}, not a {kind}")
        if not component.placed:
            differences.append(f"{component.name} is not placed")
        islands.setdefault((column, row), {}).setdefault(kind, []).append(component)
    figure("spare_cells", sum(len(members) for kinds in islands.values() for members in kinds.values()))
    figure("spare_islands", len(islands))

    spread = []
    offset = []
    largest_spread = 0.0
    largest_offset = 0.0
    for row in range(rows):
        for column in range(columns):
            name = f"x{column}_y{row}"
            kinds = islands.get((column, row), {})
            for kind, (master, count) in island.items():
                found = len(kinds.get(kind, []))
                if found != count:
                    differences.append(f"island {name} holds {found} {kind} ({master}), the plan {count}")
            centres = []
            for members in kinds.values():
                for component in members:
                    if component.placed:
                        box = layout.component_box(component, lef)
                        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            if not centres:
                continue
            centre_x = sum(x for x, _ in centres) / len(centres)
            centre_y = sum(y for _, y in centres) / len(centres)
            reach = max(max(abs(x - centre_x), abs(y - centre_y)) for x, y in centres) / units
            largest_spread = max(largest_spread, reach)
            if reach > SPARE_SPREAD_UM:
                spread.append(f"island {name}: a cell stands {reach:.1f} um from its centre")
            point_x = core[0] + (column + 0.5) * pitch_x
            point_y = core[1] + (row + 0.5) * pitch_y
            away_x = abs(centre_x - point_x)
            away_y = abs(centre_y - point_y)
            largest_offset = max(largest_offset, max(away_x, away_y) / units)
            if away_x > pitch_x or away_y > pitch_y:
                offset.append(f"island {name}: centre {away_x / units:.1f} um and {away_y / units:.1f} um from its "
                              f"grid point")
    figure("spare_island_spread_um_max", largest_spread)
    figure("spare_island_offset_um_max", largest_offset)
    for text in (differences + spread + offset)[:LISTED]:
        report.note(f"  {text}")
    if differences:
        report.fail(f"{len(differences)} differences from the spare plan of {columns} x {rows} islands")
    if spread:
        report.fail(f"{len(spread)} spare islands spread over {SPARE_SPREAD_UM} um")
    if offset:
        report.fail(f"{len(offset)} spare islands stand more than a grid pitch from their grid point")


# FLOW SETTINGS


def layer_range_top(text):
    return text.split("-")[-1].strip()


def check_settings(lef, arguments, report):
    path = arguments.settings
    if not os.path.isfile(path):
        report.fail(f"flow settings {path} not found")
        return
    settings = read_tcl_settings(path)
    expected_chains = dict((part.split(":")[0], int(part.split(":")[1])) for part in arguments.chains.split(","))
    checks = [
        ("utilization", lambda value: abs(float(value) * 100 - arguments.util) < 0.5,
         f"{arguments.util / 100:.2f}"),
        # The outline is fixed by the core's width and height
        ("core_width", lambda value: arguments.aspect_min <= float(value) / float(settings["core_height"])
         <= arguments.aspect_max, f"{arguments.aspect_min} to {arguments.aspect_max} times core_height"),
        ("signal_layers", lambda value: lef.layer_index(layer_range_top(value)) <= lef.layer_index(TOP_LAYER),
         f"top layer at most {TOP_LAYER}"),
        ("clock_layers", lambda value: lef.layer_index(layer_range_top(value)) <= lef.layer_index(TOP_LAYER),
         f"top layer at most {TOP_LAYER}"),
        ("reserved_layer", lambda value: value == "M7", "M7"),
        ("reserved_period", lambda value: int(value) == 3, "3"),
        ("padding_pin_count", lambda value: int(value) <= 5, "at most 5"),
        ("padding_sites", lambda value: int(value) >= 1, "at least 1"),
        ("core_chains", lambda value: int(value) == expected_chains.get("core_clk"),
         str(expected_chains.get("core_clk"))),
        ("fab_chains", lambda value: int(value) == expected_chains.get("fab_clk"),
         str(expected_chains.get("fab_clk"))),
    ]
    for name, test, wanted in checks:
        if name not in settings:
            report.fail(f"{path}: setting {name} not found")
            continue
        value = settings[name]
        try:
            good = test(value)
        except (ValueError, LayoutError):
            good = False
        print(f"SETTING {name} {value} ({'ok' if good else 'wanted ' + wanted})")
        if not good:
            report.fail(f"{path}: {name} = {value}, wanted {wanted}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed (or routed) DEF of the block")
    add_lef_arguments(parser)
    parser.add_argument("--aspect-min", type=float, default=1.5)
    parser.add_argument("--aspect-max", type=float, default=1.7)
    parser.add_argument("--util", type=float, default=52.0, help="floorplan utilization target in percent")
    parser.add_argument("--util-below", type=float, default=1.0,
                        help="allowed percentage points below the target (default %(default)s)")
    parser.add_argument("--util-above", type=float, default=6.0,
                        help="allowed percentage points above the target after placement buffering "
                             "(default %(default)s)")
    parser.add_argument("--floorplan-def", default=None,
                        help="floorplan DEF (default 2_floorplan.def beside the placed DEF, when it exists)")
    parser.add_argument("--util-floorplan-tol", type=float, default=1.0,
                        help="allowed percentage points from the target at floorplan (default %(default)s)")
    parser.add_argument("--edge-tol", type=float, default=3.0,
                        help="largest gap in um between an edge macro and the core edge (default %(default)s)")
    parser.add_argument("--min-channel", type=float, default=2.0,
                        help="least free width in um on a macro's pin side (default %(default)s)")
    parser.add_argument("--pin-edge-tol", type=float, default=0.5,
                        help="largest distance in um of a pin from its die edge (default %(default)s)")
    parser.add_argument("--pin-sides", default=None,
                        help="pin rules 'west=hdr_*,pl_*;east=...' (default the plan's)")
    parser.add_argument("--chains", default=CHAINS, help="chains per clock (default %(default)s)")
    parser.add_argument("--scan-in-pin", default="SI")
    parser.add_argument("--settings", default=flow_settings_path(),
                        help="flow settings file (default %(default)s)")
    parser.add_argument("--skip", action="append", default=[],
                        choices=("outline", "utilization", "macros", "pins", "layers", "scan", "spares",
                                 "settings"),
                        help="leave a part out (reported as not checked)")
    arguments = parser.parse_args()

    lef, layout = load(arguments.def_file, arguments)
    report = Report()
    parts = (
        ("outline", lambda: check_outline(layout, arguments, report)),
        ("utilization", lambda: check_utilization(lef, layout, arguments, report)),
        ("macros", lambda: check_macros(lef, layout, arguments, report)),
        ("pins", lambda: check_pins(lef, layout, arguments, report)),
        ("layers", lambda: check_layers(lef, layout, report)),
        ("scan", lambda: check_scan(lef, layout, arguments, report)),
        ("spares", lambda: check_spares(lef, layout, arguments, report)),
        ("settings", lambda: check_settings(lef, arguments, report)),
    )
    for name, part in parts:
        if name in arguments.skip:
            print(f"SKIPPED {name} (not checked)")
            continue
        print(f"== {name}")
        part()
    figure("floorplan_failures", len(report.failures))
    failed = bool(report.failures) or bool(arguments.skip)
    if arguments.skip and not report.failures:
        print("NOT CHECKED parts were skipped, so this run is no pass")
    print("FAIL" if failed else "PASS", "check_floorplan", arguments.def_file)
    return failed


if __name__ == "__main__":
    run_check(main)
