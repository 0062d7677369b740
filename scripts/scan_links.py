#!/usr/bin/env python3
import argparse
import collections
import json
import re
import statistics
import sys

HOLD_BUFFER = re.compile(r"^hold\d+$")
CLASSES = ("same clock driver", "same clock gate, other buffer", "ungated, other leaf buffer", "other clock gate",
           "from a scan port")


def gate(clock_path):
    gates = [point["instance"] for point in clock_path if point["cell"].startswith("ICG")]
    return gates[-1] if gates else None


def link_class(check):
    launch = check.get("source_clock_path") or []
    capture = check["target_clock_path"]
    if not launch or "/" not in check["startpoint"]:
        return "from a scan port"
    if launch[-2]["instance"] == capture[-2]["instance"]:
        return "same clock driver"
    if gate(launch) is None and gate(capture) is None:
        return "ungated, other leaf buffer"
    if gate(launch) == gate(capture):
        return "same clock gate, other buffer"
    return "other clock gate"


def figures(check):
    """Picoseconds: skew (capture less launch, after reconvergence credit), clock-to-output, hold time, slack
    with and without the hold buffers on the way, and the count of those buffers."""
    path = check["source_path"]
    launch = check.get("source_clock_path") or []
    capture_arrival = check["target_clock_path"][-1]["arrival"]
    launch_arrival = launch[-1]["arrival"] if launch else path[0]["arrival"]
    buffers = 0
    buffer_delay = 0.0
    for before, point in zip(path, path[1:]):
        if HOLD_BUFFER.match(point["instance"]) and point["pin"].endswith("/Y"):
            buffers += 1
            buffer_delay += point["arrival"] - before["arrival"]
    slack = check["slack"]
    return {
        "skew": (capture_arrival + check["crpr"] - launch_arrival) * 1e12,
        "clock_to_output": (path[0]["arrival"] - launch_arrival) * 1e12 if launch else 0.0,
        "hold": -check["margin"] * 1e12,
        "slack": slack * 1e12,
        "unbuffered": (slack - buffer_delay) * 1e12,
        "buffers": buffers,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="JSON paths of scripts/scan_links.tcl")
    arguments = parser.parse_args()

    with open(arguments.paths, encoding="utf-8") as handle:
        checks = json.load(handle).get("checks", [])
    if not checks:
        print(f"FAIL {arguments.paths}: no paths")
        return 1
    links = collections.defaultdict(list)
    for check in checks:
        if not check.get("target_clock_path"):
            print(f"FAIL {check['endpoint']}: no capture clock path")
            return 1
        links[link_class(check)].append(figures(check))

    print(f"scan links of {arguments.paths}, shift mode, fast corner (ps; medians, skew also at 90%)")
    print(f"{'link':32s} {'links':>6s} {'buffered':>8s} {'buffers':>8s} {'skew':>6s} {'skew90':>6s} "
          f"{'clk-Q':>6s} {'hold':>5s} {'unbuffered slack':>16s}")
    for name in CLASSES:
        rows = links.get(name, [])
        if not rows:
            continue
        skews = sorted(row["skew"] for row in rows)
        print(f"{name:32s} {len(rows):6d} {sum(1 for row in rows if row['buffers']):8d} "
              f"{sum(row['buffers'] for row in rows):8d} {statistics.median(skews):6.1f} "
              f"{skews[int(0.9 * (len(skews) - 1))]:6.1f} "
              f"{statistics.median(row['clock_to_output'] for row in rows):6.1f} "
              f"{statistics.median(row['hold'] for row in rows):5.1f} "
              f"{statistics.median(row['unbuffered'] for row in rows):16.1f}")
    every = [row for rows in links.values() for row in rows]
    print(f"{'all':32s} {len(every):6d} {sum(1 for row in every if row['buffers']):8d} "
          f"{sum(row['buffers'] for row in every):8d}")
    print(f"worst scan input hold slack {min(row['slack'] for row in every):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
