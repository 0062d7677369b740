#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write the [frozen] exceptions of a sign-off configuration from the "
                                             "ECO's cones report")
parser.add_argument("cones", nargs="+", help="each ECO step's reports/3_cones.txt, in order")
parser.add_argument("--toml", required=True, help="configuration whose generated block is replaced")
parser.add_argument("--fixes", action="append", default=[],
                    help="a fix stage's list (10_eco_fixes.txt), for kept cells it resized; once a step")
parser.add_argument("--stitch", action="append", default=[],
                    help="a stitch stage's reports/4_stitch.txt, for kept pins it rewired; once a step")
parser.add_argument("--start-def", help="the start DEF of [frozen], with --final-def: a resized cell in its place "
                                         "changes no kept item and is left out")
parser.add_argument("--final-def", help="the ECO's final DEF")
parser.add_argument("--target", default="make signoff", help="the make target named in the block's first line")
args = parser.parse_args()


# CONES REPORTS
def read_cones(path):
    sections = {}
    section = None
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"^(\w[\w ]*?) (\d+)$", line.rstrip())
            if heading:
                section = heading.group(1)
                sections[section] = []
                continue
            if section and line.startswith("  "):
                sections[section].append(line.split()[0])
    return sections


steps = [read_cones(path) for path in args.cones]
removed = [name for sections in steps for name in sections.get("cells removed", [])]
added = {name.replace("\\", "") for sections in steps for name in sections.get("cells added", [])}

# Cells that the placement and stitch stages added are new too, so the fix stage's sizing of them changes no
# kept cell, and a later step's removal of them is no change to the start database either
for path in args.stitch:
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "cell":
                added.add(words[1].replace("\\", ""))
    placed = os.path.join(os.path.dirname(path), "4_place.txt")
    if os.path.exists(placed):
        with open(placed) as handle:
            for line in handle:
                if line.strip():
                    added.add(line.split()[0].replace("\\", ""))

# REASONS
# The 1.1 block names the swept cells alone; with a fix list or a stitch report each cell gets its reason.
# Sign-off refuses an exception that matches no change of the kept items, and under ports, pins, outline and
# placement a rewired pin is none, so rewired cells are listed below the list, not in it.
exceptions = {}
rewired = {}
for name in removed:
    if name.replace("\\", "") not in added:
        exceptions.setdefault(name, "swept: drove only the old fan-in of the changed endpoints")
if args.fixes or args.stitch:
    for sections in steps:
        for pin in sections.get("endpoints moved", []):
            cell = pin.rsplit("/", 1)[0]
            if cell.replace("\\", "") not in added:
                rewired.setdefault(cell, f"{pin.rsplit('/', 1)[1]} takes the new cone")
for path in args.fixes:
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "size" and words[1].replace("\\", "") not in added:
                exceptions.setdefault(words[1], f"resized by the fix stage to {words[2]}")
for path in args.stitch:
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["rewired", "pin"] and words[2].replace("\\", "") not in added:
                rewired.setdefault(words[2], f"{words[3]} takes the scan output of a new flop")
# Under the kept items a resize is a change only where the cell also moved
def placements(path, names):
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in names:
                found[match.group(1)] = match.group(2, 3, 4)
    return found


resized = [name for name, reason in exceptions.items() if reason.startswith("resized")]
if resized and args.start_def and args.final_def:
    before = placements(args.start_def, set(resized))
    after = placements(args.final_def, set(resized))
    for name in resized:
        if name in before and before.get(name) == after.get(name):
            del exceptions[name]
if not exceptions:
    sys.exit(f"frozen_except: {', '.join(args.cones)} list no removed cell")


# Names as the DEF writes them, in literal strings so that the escapes stay as they are. The reports give
# some names escaped and some not.
def quoted(name):
    name = name.replace("\\[", "[").replace("\\]", "]").replace("[", "\\[").replace("]", "\\]")
    if "\\" in name or '"' in name:
        return f"'{name}'"
    return f'"{name}"'


# GENERATED BLOCK
begin = f"# BEGIN frozen exceptions, generated by eco/frozen_except.py from {', '.join(args.cones)} ({args.target})"
marker = "# BEGIN frozen exceptions"
end = "# END frozen exceptions"
lines = ["except = ["]
if args.fixes or args.stitch:
    for name, reason in exceptions.items():
        lines.append(f"    {quoted(name)},  # {reason}")
else:
    names = list(exceptions)
    for start in range(0, len(names), 6):
        lines.append("    " + ", ".join(quoted(name) for name in names[start:start + 6]) + ",")
lines.append("]")
if rewired:
    lines.append("# Rewired kept cells, no change under these kept items:")
    lines += [f"#   {quoted(name)[1:-1]}  {reason}" for name, reason in rewired.items()]
with open(args.toml) as handle:
    text = handle.read()
if marker not in text or end not in text:
    sys.exit(f"frozen_except: {args.toml} has no generated exception block")
head, rest = text.split(marker, 1)
_, tail = rest.split(end, 1)
with open(args.toml, "w") as handle:
    handle.write(head + begin + "\n" + "\n".join(lines) + "\n" + end + tail)
counts = {}
for reason in exceptions.values():
    kind = reason.split(":")[0].split(" ")[0]
    counts[kind] = counts.get(kind, 0) + 1
print(f"frozen_except: {len(exceptions)} cells written to {args.toml} "
      f"({', '.join(f'{count} {kind}' for kind, count in counts.items())}), {len(rewired)} rewired cells listed")
