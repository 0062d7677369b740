#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import clock_root, next_in_chain  # noqa: E402
from layout_reader import (Connectivity, LayoutError, add_lef_arguments, figure, is_scan_flop, load,  # noqa: E402
                           run_check)

SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_ENABLE = "scan_en"
HEADER = "chain clock length first last"


def source_port(connectivity, instance, pin, cache):
    """Block input that drives a pin through buffers and inverters, or None."""
    net = connectivity.pin_net.get((instance, pin))
    seen = []
    port = None
    while net is not None and net not in seen:
        if net in cache:
            port = cache[net]
            break
        seen.append(net)
        driver = connectivity.driver(net)
        if driver is None:
            break
        if driver[0] == "PIN":
            port = driver[1]
            break
        repeater = connectivity.repeater_pins(driver[0])
        if repeater is None:
            break
        net = connectivity.pin_net.get((driver[0], repeater[0]))
    for visited in seen:
        cache[visited] = port
    return port


def trace(connectivity, layout, index):
    """Flops of chain index from scan_in to scan_out, or the text of the fault that stops the trace."""
    net = layout.pins[f"scan_in[{index}]"].net
    flops = []
    seen = set()
    while True:
        found = next_in_chain(connectivity, net, "SI")
        where = flops[-1] if flops else f"scan_in[{index}]"
        if len(found) != 1:
            reached = ", ".join(f"{instance}/{pin}" for instance, pin in found[:3]) or "no scan input or scan_out"
            return None, f"chain {index} is broken after {len(flops)} flops: {where} reaches {reached}"
        instance, pin = found[0]
        if instance == "PIN":
            if pin != f"scan_out[{index}]":
                return None, f"chain {index} ends at {pin}, not at scan_out[{index}]"
            return flops, None
        if instance in seen:
            return None, f"chain {index} passes {instance} twice"
        seen.add(instance)
        flops.append(instance)
        net = connectivity.pin_net.get((instance, "QN"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("report", help="chain report to write, in the form of the stitch stage's")
    add_lef_arguments(parser)
    arguments = parser.parse_args()

    # A report of an earlier layout must not outlive a failed trace
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    lef, layout = load(arguments.def_file, arguments, {"COMPONENTS", "PINS", "NETS"})
    connectivity = Connectivity(lef, layout)
    indexes = sorted(int(match.group(1)) for match in map(SCAN_IN.match, layout.pins) if match)
    if not indexes or indexes != list(range(len(indexes))):
        raise LayoutError(f"scan_in ports {indexes} are not numbered from 0 without a gap")
    scan_outs = sorted(name for name in layout.pins if name.startswith("scan_out["))
    if len(scan_outs) != len(indexes):
        raise LayoutError(f"{len(indexes)} scan_in ports and {len(scan_outs)} scan_out ports")

    # TRACE
    faults = []
    chains = {}
    for index in indexes:
        flops, fault = trace(connectivity, layout, index)
        if fault:
            faults.append(fault)
        elif not flops:
            faults.append(f"chain {index} holds no flop")
        else:
            chains[index] = flops

    # CLOCK AND SCAN ENABLE OF EVERY LINK
    clock_cache = {}
    enable_cache = {}
    clocks = {}
    for index, flops in chains.items():
        found = {clock_root(connectivity, flop, "CLK", clock_cache) for flop in flops}
        if len(found) != 1 or None in found:
            faults.append(f"chain {index} has flops of clocks {sorted(str(clock) for clock in found)}")
            continue
        clocks[index] = found.pop()
        enables = [flop for flop in flops if source_port(connectivity, flop, "SE", enable_cache) != SCAN_ENABLE]
        if enables:
            faults.append(f"chain {index}: {len(enables)} flops take SE from elsewhere than {SCAN_ENABLE}, "
                          f"such as {enables[0]}")

    # EVERY SCAN FLOP ON ONE CHAIN
    on_chains = [flop for flops in chains.values() for flop in flops]
    scan_flops = {name for name, component in layout.components.items() if is_scan_flop(component.master)}
    figure("scan_chains", len(chains))
    figure("scan_flops", len(scan_flops))
    figure("scan_flops_on_chains", len(on_chains))
    if len(on_chains) != len(set(on_chains)):
        faults.append(f"{len(on_chains) - len(set(on_chains))} flops are on two chains")
    if not faults and set(on_chains) != scan_flops:
        missing = sorted(scan_flops - set(on_chains))
        faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[:3]}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL scan_chain_report {arguments.def_file}: no report written")
        return 1

    lines = [HEADER] + [f"{index} {clocks[index]} {len(chains[index])} {chains[index][0]} {chains[index][-1]}"
                        for index in indexes]
    temporary = arguments.report + ".part"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, arguments.report)
    print(f"PASS scan_chain_report {arguments.def_file}: {len(indexes)} chains, {len(on_chains)} of "
          f"{len(scan_flops)} scan flops, written to {arguments.report}")
    return 0


if __name__ == "__main__":
    run_check(main)
