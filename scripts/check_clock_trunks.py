#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import (Connectivity, LayoutError, add_lef_arguments, figure, is_clock_gate,  # noqa: E402
                           load, run_check)

LISTED = 20


def trunk_nets(connectivity, layout, clock, gate_pin="CLK", upper_tree=False):
    """Trunk nets of one clock port, and the number of clock gates they reach."""
    port = layout.pins.get(clock)
    if port is None or port.net is None:
        raise LayoutError(f"clock port {clock} is not in the DEF")
    children = {}
    gated = set()
    order = []
    stack = [port.net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        order.append(net)
        children[net] = []
        for instance, pin in connectivity.sinks(net):
            if instance == "PIN":
                continue
            master = connectivity.master(instance)
            if is_clock_gate(master.name) and pin == gate_pin:
                gated.add(net)
                continue
            repeater = connectivity.repeater_pins(instance)
            if repeater is not None and pin == repeater[0]:
                child = connectivity.pin_net.get((instance, repeater[1]))
                if child is not None:
                    children[net].append(child)
                    stack.append(child)
    reaches_gate = {}
    for net in reversed(order):
        reaches_gate[net] = net in gated or any(reaches_gate.get(child, False) for child in children[net])
    found = [net for net in order if reaches_gate[net] or (upper_tree and (children[net] or net in gated))]
    gates = sum(1 for net in gated for instance, pin in connectivity.sinks(net)
                if instance != "PIN" and pin == gate_pin and is_clock_gate(connectivity.master(instance).name))
    return found, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    add_lef_arguments(parser)
    parser.add_argument("--clock", action="append", default=[],
                        help="clock port (repeat; default core_clk and fab_clk)")
    parser.add_argument("--lowest", default="M6", help="lowest trunk layer (default %(default)s)")
    parser.add_argument("--access", type=float, default=1.0,
                        help="pin-access distance in um around a cell or port on the net (default %(default)s)")
    parser.add_argument("--upper-tree", action="store_true",
                        help="count every clock net that drives a buffer, inverter or gate as a trunk "
                             "(for a design without clock gates)")
    parser.add_argument("--gate-clock-pin", default="CLK")
    arguments = parser.parse_args()

    lef, layout = load(arguments.def_file, arguments)
    connectivity = Connectivity(lef, layout)
    units = layout.units
    clocks = arguments.clock or ["core_clk", "fab_clk"]
    lowest = lef.layer_index(arguments.lowest)
    access = round(arguments.access * units)

    # TRUNK NETS
    trunks = set()
    for clock in clocks:
        found, gates = trunk_nets(connectivity, layout, clock, arguments.gate_clock_pin, arguments.upper_tree)
        figure(f"clock_trunk_nets_{clock}", len(found))
        figure(f"clock_gates_reached_{clock}", gates)
        trunks.update(found)
    if not trunks:
        raise LayoutError("no trunk net found: no clock gate is reached from the clock ports "
                          "(use --upper-tree for a design without clock gates)")

    # LENGTH BY LAYER
    lengths = {}
    access_length = 0
    violations = []
    unrouted = []
    for name in sorted(trunks):
        net = layout.nets[name]
        if not net.wires and not net.vias:
            unrouted.append(name)
            continue
        regions = []
        for instance, pin in net.connections:
            if instance == "PIN":
                for _, rect in layout.pins[pin].absolute_shapes():
                    regions.append(rect)
            else:
                component = layout.components[instance]
                regions.append(layout.component_box(component, lef))
        regions = [(box[0] - access, box[1] - access, box[2] + access, box[3] + access) for box in regions]
        for layer, x0, y0, x1, y1, width, _, _ in net.wires:
            length = abs(x1 - x0) + abs(y1 - y0)
            lengths[layer] = lengths.get(layer, 0) + length
            if lef.layer_index(layer) >= lowest or length == 0:
                continue
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if any(region[0] <= box[0] and region[1] <= box[1] and box[2] <= region[2] and box[3] <= region[3]
                   for region in regions):
                access_length += length
            else:
                violations.append((name, layer, box, length))
        for layer, rect in net.rects:
            if lef.layer_index(layer) >= lowest:
                continue
            if not any(region[0] <= rect[0] and region[1] <= rect[1] and rect[2] <= region[2]
                       and rect[3] <= region[3] for region in regions):
                violations.append((name, layer, rect, max(rect[2] - rect[0], rect[3] - rect[1])))

    figure("clock_trunk_nets", len(trunks))
    for layer in sorted(lengths, key=lef.layer_index):
        figure(f"clock_trunk_length_{layer}_um", lengths[layer] / units)
    figure("clock_trunk_pin_access_um", access_length / units)
    below = sum(item[3] for item in violations)
    figure(f"clock_trunk_below_{arguments.lowest}_um", below / units)
    figure("clock_trunk_unrouted_nets", len(unrouted))
    for name, layer, box, length in violations[:LISTED]:
        print(f"VIOLATION {name} {layer} {length / units:.3f} um from ({box[0] / units:.3f}, {box[1] / units:.3f}) "
              f"to ({box[2] / units:.3f}, {box[3] / units:.3f})")
    if len(violations) > LISTED:
        print(f"... {len(violations) - LISTED} more")
    failed = False
    if unrouted:
        print(f"FAIL {len(unrouted)} trunk nets have no routing, e.g. {unrouted[:5]} (a routed DEF is needed)")
        failed = True
    if violations:
        print(f"FAIL {len(violations)} trunk wires below {arguments.lowest} outside pin access")
        failed = True
    print("FAIL" if failed else "PASS", "check_clock_trunks", arguments.def_file)
    return failed


if __name__ == "__main__":
    run_check(main)
