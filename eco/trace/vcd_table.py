#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Signals below one scope, a row per clock cycle, from a VCD file")
parser.add_argument("vcd")
parser.add_argument("--scope", default="tme_tb.dut.u_match")
parser.add_argument("--signals", required=True, help="comma-separated names below the scope (unit.name for a unit)")
parser.add_argument("--optional", default="", help="comma-separated names shown as '-' when the design lacks them")
parser.add_argument("--clock", default="clk", help="clock below the scope")
parser.add_argument("--first", type=int, required=True, help="first cycle, counted as the bench counts them")
parser.add_argument("--last", type=int, required=True)
args = parser.parse_args()
names = args.signals.split(",")
optional = set(name for name in args.optional.split(",") if name)

# SIGNAL IDS
ids = {}
clock_id = None
scope = []
handle = open(args.vcd)
for line in handle:
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var":
        path = ".".join(scope + [words[4]])
        if path == f"{args.scope}.{args.clock}":
            clock_id = words[3]
        for name in names:
            if path == f"{args.scope}.{name}":
                ids.setdefault(words[3], []).append(name)
    elif words[0] == "$enddefinitions":
        break
found = set(name for found_names in ids.values() for name in found_names)
missing = sorted(set(names) - found - optional)
if clock_id is None or missing:
    sys.exit(f"vcd_table: not in scope {args.scope}: {', '.join(missing + ([] if clock_id else [args.clock]))}")

# VALUES AT EACH FALLING EDGE
# The bench counts a cycle at each rising edge, so the values after edge N are those of cycle N + 1
values = {}
cycle = 0
clock = "0"
rows = []
for line in handle:
    line = line.strip()
    if not line or line[0] in "#$":
        continue
    if line[0] in "bBrR":
        value, code = line[1:].split()
    else:
        value, code = line[0], line[1:]
    if code == clock_id:
        if value == "1" and clock == "0":
            cycle += 1
        elif value == "0" and clock == "1" and args.first <= cycle + 1 <= args.last:
            rows.append((cycle + 1, dict(values)))
        clock = value
    for name in ids.get(code, []):
        values[name] = value
if not rows:
    sys.exit(f"vcd_table: no cycle from {args.first} to {args.last} in {args.vcd}")

print("| cycle | " + " | ".join(names) + " |")
print("|---|" + "---|" * len(names))
for cycle, seen in rows:
    print(f"| {cycle} | " + " | ".join(seen.get(name, "-" if name not in found else "x") for name in names) + " |")
