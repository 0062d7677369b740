#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import layout_reader  # noqa: E402
from check_floorplan import clock_root  # noqa: E402
from layout_reader import Connectivity, LayoutError, is_scan_flop  # noqa: E402

PORT = re.compile(r"^scan_in\[(\d+)\]$")


class Arguments:
    lef = []


def inverting(master_name, pin):
    if pin == "QN":
        return True
    if master_name.startswith(("INV", "CKINV")):
        return True
    if master_name.startswith(("BUF", "HB")) or pin == "Q":
        return False
    raise LayoutError(f"{master_name} passes a scan chain, but is neither a buffer nor an inverter")


def next_stops(connectivity, net):
    """Scan-flop SI pins and scan_out ports that a net reaches through repeaters, with the inversions on the way."""
    found = []
    queue = [(net, False)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in connectivity.sinks(current):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, inverted))
                continue
            master = connectivity.master(instance)
            if is_scan_flop(master.name):
                if pin == "SI":
                    found.append((instance, pin, inverted))
                continue
            repeater = connectivity.repeater_pins(instance)
            if repeater is not None and pin == repeater[0]:
                flip = inverting(master.name, repeater[1])
                queue.append((connectivity.pin_net.get((instance, repeater[1])), inverted != flip))
    return found


def flop_output(connectivity, instance):
    master = connectivity.master(instance)
    outputs = [pin.name for pin in master.signal_pins() if pin.direction == "OUTPUT"]
    if len(outputs) != 1:
        raise LayoutError(f"scan flop {instance} ({master.name}) has outputs {outputs}")
    return outputs[0], inverting(master.name, outputs[0])


def trace(connectivity, layout, index, faults):
    """(flops, inverted) of chain index, or None when it is broken."""
    net = layout.pins[f"scan_in[{index}]"].net
    flops = []
    seen = set()
    inverted = False
    while True:
        found = next_stops(connectivity, net)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            ends = ", ".join(f"{stop[0]}/{stop[1]}" for stop in found) or "nothing"
            faults.append(f"chain {index}: after {len(flops)} flops the output of {where} reaches {ends}")
            return None
        instance, pin, flip = found[0]
        inverted ^= flip
        if instance == "PIN":
            if pin != f"scan_out[{index}]":
                faults.append(f"chain {index}: ends at {pin}, not scan_out[{index}]")
                return None
            return flops, inverted
        if instance in seen:
            faults.append(f"chain {index}: passes {instance} twice")
            return None
        seen.add(instance)
        flops.append(instance)
        output, flip = flop_output(connectivity, instance)
        inverted ^= flip
        net = connectivity.pin_net.get((instance, output))


def read_stitch_report(path):
    chains = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().split()
        if header != ["chain", "clock", "length", "first", "last"]:
            raise LayoutError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise LayoutError(f"{path}: line not understood: {line.strip()}")
            chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--stitch-report", help="the stitch stage's chain record, which every chain must match")
    options = parser.parse_args()

    lef, layout = layout_reader.load(options.layout, Arguments(), {"COMPONENTS", "PINS", "NETS"})
    connectivity = Connectivity(lef, layout)
    indexes = sorted(int(match.group(1)) for match in map(PORT.match, layout.pins) if match)
    if not indexes or indexes != list(range(len(indexes))):
        raise LayoutError(f"scan_in ports {indexes} are not numbered from 0 without a gap")

    # TRACE
    faults = []
    chains = {}
    for index in indexes:
        result = trace(connectivity, layout, index, faults)
        if result is not None:
            chains[index] = result

    # EVERY SCAN FLOP ON ONE CHAIN
    on_chains = [flop for flops, _ in chains.values() for flop in flops]
    scan_flops = {name for name, component in layout.components.items() if is_scan_flop(component.master)}
    if len(on_chains) != len(set(on_chains)):
        faults.append(f"{len(on_chains) - len(set(on_chains))} flops sit on two chains")
    missing = scan_flops - set(on_chains)
    if missing and len(chains) == len(indexes):
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")

    # AGAINST THE STITCH RECORD
    if options.stitch_report:
        record = read_stitch_report(options.stitch_report)
        if sorted(record) != indexes:
            faults.append(f"the stitch record lists chains {sorted(record)}, the layout has {indexes}")
        for index, (flops, _) in chains.items():
            if index not in record:
                continue
            _, length, first, last = record[index]
            if (len(flops), flops[0], flops[-1]) != (length, first, last):
                faults.append(f"chain {index}: {len(flops)} flops from {flops[0]} to {flops[-1]}, stitched as "
                              f"{length} from {first} to {last}")

    cache = {}
    print("chain clock length polarity")
    for index in sorted(chains):
        flops, inverted = chains[index]
        clock = clock_root(connectivity, flops[0], "CLK", cache) if flops else None
        print(f"{index:5d} {clock or '-':9s} {len(flops):6d} {'inverting' if inverted else 'true'}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1

    lengths = ", ".join(str(len(chains[index][0])) for index in indexes)
    polarity = ", ".join("1'b1" if chains[index][1] else "1'b0" for index in indexes)
    with open(options.output, "w", encoding="utf-8") as handle:
        handle.write(f"// Scan chains traced from {options.layout} by tests/netlist/scan_chains.py\n")
        handle.write(f"localparam int CHAINS = {len(indexes)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{polarity}}};\n")
    print(f"scan chains: {len(indexes)} chains, {len(on_chains)} of {len(scan_flops)} scan flops, written to "
          f"{options.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
