#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

# KINDS
# First match wins. Repair and hold names are those that the flow's repair, tree and ECO stages give.
KINDS = (
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("fill, taps and decaps", lambda name, cell: re.match(r"(FILLER|TAP|PHY|DECAP)", name) is not None
     or cell.startswith(("FILLER", "TAPCELL", "DECAP"))),
    ("macros", lambda name, cell: cell.startswith(("fakeram", "fakeregfile"))),
    ("registers", lambda name, cell: cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))),
    ("clock tree", lambda name, cell: cell.startswith("ICG") or name.startswith(("clkbuf", "clkload"))
     or "clock_delay" in name or "_skew" in name),
    ("hold buffers", lambda name, cell: "hold" in name.split(".")[-1]),
    ("repair buffers", lambda name, cell: re.match(r"(rebuffer|load_slew|input|output|split|wire|max_)",
                                                   name.split(".")[-1]) is not None),
    ("combinational logic", lambda name, cell: True),
)
GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("report", help="sign-off's report.json of the same run")
    parser.add_argument("--run", required=True, help="name of the sign-off run, printed with the table")
    arguments = parser.parse_args()

    power = {kind: 0.0 for kind, _ in KINDS}
    count = {kind: 0 for kind, _ in KINDS}
    rows = 0
    with open(arguments.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or ())
        if missing:
            sys.exit(f"power_by_kind: {arguments.instances} lacks the columns {sorted(missing)}")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_by_kind: unparsed power on line {reader.line_num}: {row}")
            kind = next(kind for kind, test in KINDS if test(row["instance"], row["cell"]))
            power[kind] += watts * 1000.0
            count[kind] += 1
            rows += 1
    if rows == 0:
        sys.exit(f"power_by_kind: no instances in {arguments.instances}")

    with open(arguments.report) as handle:
        figures = json.load(handle).get("figures", {})
    absent = [name for name in GROUPS if name not in figures]
    if absent:
        sys.exit(f"power_by_kind: {arguments.report} lacks the figures {absent}")

    # TABLES
    total = sum(power.values())
    print(f"Power at TT by kind, sign-off run {arguments.run}, from its instance table (mW)")
    print(f"{'kind':<24} {'cells':>8} {'mW':>9} {'share':>7}")
    for kind, _ in KINDS:
        print(f"{kind:<24} {count[kind]:>8} {power[kind]:>9.3f} {100.0 * power[kind] / total:>6.1f}%")
    print(f"{'instance table total':<24} {rows:>8} {total:>9.3f}")
    print()
    print(f"Sign-off's groups, run {arguments.run} (mW)")
    for name in GROUPS:
        print(f"{name:<24} {figures[name]:>9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
