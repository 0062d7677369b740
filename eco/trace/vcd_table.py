#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Signals of one scope, a row per clock cycle, from a VCD file")
parser.add_argument("vcd")
parser.add_argument("--scope", default="tme_tb.dut.u_match")
parser.add_argument("--signals", required=True, help="comma-separated names in the scope")
parser.add_argument("--first", type=int, required=True, help="first cycle, counted as the bench counts them")
parser.add_argument("--last", type=int, required=True)
args = parser.parse_args()
names = args.signals.split(",")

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
    elif words[0] == "$var" and ".".join(scope) == args.scope:
        if words[4] == "clk":
            clock_id = words[3]
        if words[4] in names:
            ids.setdefault(words[3], words[4])
    elif words[0] == "$enddefinitions":
        break
missing = sorted(set(names) - set(ids.values()))
if clock_id is None or missing:
    sys.exit(f"vcd_table: not in scope {args.scope}: {', '.join(missing + ([] if clock_id else ['clk']))}")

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
    if code in ids:
        values[ids[code]] = value
if not rows:
    sys.exit(f"vcd_table: no cycle from {args.first} to {args.last} in {args.vcd}")

print("| cycle | " + " | ".join(names) + " |")
print("|---|" + "---|" * len(names))
for cycle, seen in rows:
    print(f"| {cycle} | " + " | ".join(seen.get(name, "x") for name in names) + " |")
