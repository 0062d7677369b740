#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from eco_fixes import KINDS, read_routed_report  # noqa: E402
from layout_reader import LayoutError  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="fix reports of write_fix_report, one a mode")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--empty", action="store_true", help="fail unless every report lists nothing")
    parser.add_argument("--hold-floor", type=float,
                        help="with --empty, hold lines at or above this slack (ps) are listed but do not fail")
    arguments = parser.parse_args()

    # One report for scripts/eco_fixes.py: the modes' lines in turn, an endpoint once
    margins = None
    lines = []
    seen = set()
    try:
        for path in arguments.reports:
            read_routed_report(path)
            with open(path) as handle:
                report = handle.read().splitlines()
            if margins is None:
                margins = report[0]
            elif report[0] != margins:
                raise LayoutError(f"{path}: margins '{report[0]}' differ from '{margins}'")
            for line in report[1:-1]:
                kind, target = line.split()[:2]
                if (kind, target) not in seen:
                    seen.add((kind, target))
                    lines.append(line)
    except (LayoutError, OSError) as error:
        print(f"fix report: {error}", file=sys.stderr)
        return 1
    counts = {kind: sum(line.split()[0] == kind for line in lines) for kind in KINDS}
    with open(arguments.output, "w") as handle:
        handle.write(margins + "\n")
        for line in lines:
            handle.write(line + "\n")
        handle.write("end " + " ".join(f"{kind} {counts[kind]}" for kind in KINDS) + "\n")
    print(f"fix report: {len(lines)} lines from {len(arguments.reports)} modes in {arguments.output}")
    failing = lines
    if arguments.hold_floor is not None:
        failing = [line for line in lines if line.split()[0] != "hold" or float(line.split()[2]) < arguments.hold_floor]
        for line in lines:
            if line not in failing:
                print(f"fix report: under the margin but above the floor of {arguments.hold_floor} ps: {line}")
    if arguments.empty and failing:
        print(f"fix report: {arguments.output} still lists {len(failing)} violations after the fix stage",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
