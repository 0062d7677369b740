#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import LayoutError, flow_settings_path, read_lefs, read_tcl_settings  # noqa: E402

CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>p?\d+(?:p\d+)?)(?P<fixed>f?)_(?P<suffix>ASAP7_75t_[A-Z]+)$")
NUMBER = r"-?\d+(?:\.\d+)?"
KINDS = ("setup", "hold", "slew", "cap")
MARGINS = re.compile(rf"^margins setup ({NUMBER}) hold ({NUMBER})$")
END = re.compile(r"^end setup (\d+) hold (\d+) slew (\d+) cap (\d+)$")
TIMING = re.compile(rf"^(setup|hold) (\S+) ({NUMBER}) (\S+) (\S+)$")
LIMIT = re.compile(rf"^(slew|cap) (\S+) ({NUMBER}) ({NUMBER}) (\S+) (\S+)$")


def drive_value(text):
    whole, _, fraction = text.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


class Library:
    def __init__(self, lef, settings):
        self.masters = lef.macros
        self.flavours = settings["flavours"].split()
        self.barred = settings["dont_use_cells"].split()
        self.freed = settings["hold_delay_cells"].split()
        hold = sorted(name for name in self.masters if fnmatch.fnmatchcase(name, self.freed[0]))
        if not hold:
            raise LayoutError(f"no library cell matches {self.freed[0]}")
        self.hold_buffer = next((name for name in hold if name.endswith("_R")), hold[0])

    def usable(self, name):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.freed):
            return True
        return not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.barred)

    def next_drive(self, master):
        match = CELL.match(master)
        if not match or master not in self.masters:
            raise LayoutError(f"{master} is no library cell with a drive in its name")
        pins = set(self.masters[master].pins)
        drive = drive_value(match.group("drive"))
        larger = []
        for name, macro in self.masters.items():
            other = CELL.match(name)
            if not other or other.group("base") != match.group("base") or other.group("suffix") != match.group("suffix"):
                continue
            if drive_value(other.group("drive")) > drive and set(macro.pins) == pins and self.usable(name):
                larger.append((drive_value(other.group("drive")), name))
        if larger:
            return min(larger)[1]

        # At the largest drive, the same cell in the next faster threshold flavour of the flow
        flavour = match.group("suffix").rsplit("_", 1)[1]
        if flavour in self.flavours[:-1]:
            faster = master[:-len(flavour)] + self.flavours[self.flavours.index(flavour) + 1]
            if faster in self.masters and set(self.masters[faster].pins) == pins and self.usable(faster):
                return faster
        raise LayoutError(f"no usable cell drives more than {master}")


def read_routed_report(path):
    """(margins, entries) of a fix report; every line must be read."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if not lines or not MARGINS.match(lines[0]):
        raise LayoutError(f"{path}: the first line gives no margins")
    entries = []
    counts = dict.fromkeys(KINDS, 0)
    ended = None
    for number, line in enumerate(lines[1:], start=2):
        if ended is not None:
            raise LayoutError(f"{path}:{number}: line after the end line: {line}")
        timing = TIMING.match(line)
        limit = LIMIT.match(line)
        end = END.match(line)
        if timing:
            kind, target, slack, driver, master = timing.groups()
            entries.append({"kind": kind, "target": target, "figure": float(slack), "driver": driver, "master": master})
        elif limit:
            kind, target, value, bound, driver, master = limit.groups()
            entries.append({"kind": kind, "target": target, "figure": float(value), "driver": driver, "master": master})
        elif end:
            ended = dict(zip(KINDS, (int(value) for value in end.groups())))
            continue
        else:
            raise LayoutError(f"{path}:{number}: unparsed line: {line}")
        counts[entries[-1]["kind"]] += 1
    if ended is None:
        raise LayoutError(f"{path}: no end line, so the report is cut short")
    if ended != counts:
        raise LayoutError(f"{path}: the end line counts {ended}, the report holds {counts}")
    return entries


def fixes_for(entries, library):
    fixes = []
    sized = set()
    for entry in entries:
        if entry["kind"] == "hold":
            if "/" not in entry["target"]:
                raise LayoutError(f"hold at port {entry['target']}: no load pin to buffer")
            fixes.append(f"buffer {entry['target']} {library.hold_buffer}")
            continue
        if entry["driver"] == "-":
            raise LayoutError(f"{entry['kind']} at {entry['target']}: the net has no cell driver to size")
        if entry["driver"] in sized:
            continue
        sized.add(entry["driver"])
        # A driver at its largest drive and fastest flavour is left as it is, for the check after the fix stage
        try:
            fixes.append(f"size {entry['driver']} {library.next_drive(entry['master'])}")
        except LayoutError as error:
            print(f"eco_fixes: {entry['kind']} at {entry['target']} left: {error}", file=sys.stderr)
    return fixes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the routed stage's fix report")
    parser.add_argument("-o", "--output", required=True, help="fix list to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF file (repeat); default the kit's")
    parser.add_argument("--settings", default=flow_settings_path())
    parser.add_argument("--routed-def", help="routed DEF that the list is for; its sha256 goes into the list")
    arguments = parser.parse_args()

    try:
        settings = read_tcl_settings(arguments.settings)
        entries = read_routed_report(arguments.report)
        library = Library(read_lefs(arguments), settings)
        fixes = fixes_for(entries, library)
    except (LayoutError, OSError, KeyError) as error:
        print(f"eco_fixes: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(f"# Written by scripts/eco_fixes.py from {arguments.report}\n")
        if arguments.routed_def:
            with open(arguments.routed_def, "rb") as routed:
                handle.write(f"# routed DEF sha256 {hashlib.sha256(routed.read()).hexdigest()}\n")
        for fix in fixes:
            handle.write(fix + "\n")
    found = ", ".join(f"{sum(entry['kind'] == kind for entry in entries)} {kind}" for kind in KINDS)
    print(f"eco_fixes: {found} in {arguments.report}; {len(fixes)} fixes written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
