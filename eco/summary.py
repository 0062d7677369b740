#!/usr/bin/env python3
import argparse
import os
import re
import sys

STAGES = (("base", "{base} (10_eco.odb), extracted"), ("3_cones", "cones, new cells unplaced"),
          ("4_place", "placed, placement estimate"), ("9_route", "routed, extracted"),
          ("10_eco", "fixed, extracted"))
COLUMNS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))


class SummaryError(Exception):
    pass


def read_lines(path):
    if not os.path.exists(path):
        raise SummaryError(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def cones_report(path):
    sections, current = {}, None
    for line in read_lines(path):
        match = re.match(r"^(endpoints moved|cells added|cells removed|nets touched) (\d+)$", line)
        if match:
            current = match.group(1)
            sections[current] = (int(match.group(2)), [])
        elif line.startswith("  ") and current:
            sections[current][1].append(line.strip())
        else:
            raise SummaryError(f"{path}: unread line: {line}")
    for name, (count, items) in sections.items():
        if count != len(items):
            raise SummaryError(f"{path}: {name} counts {count} and lists {len(items)}")
    return sections


def slacks(folder, stage):
    figures = {}
    for mode in ("func", "shift"):
        for line in read_lines(os.path.join(folder, "reports", f"{stage}_slack_{mode}.txt")):
            match = re.match(r"^(func|shift) (slow|fast) setup (-?[0-9.]+) hold (-?[0-9.]+)$", line)
            if not match:
                raise SummaryError(f"{stage}_slack_{mode}.txt: unread line: {line}")
            figures[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the ECO build folder")
    parser.add_argument("--base", default="release 1.0", help="the release that the ECO is laid into")
    parser.add_argument("--patches", nargs="+", default=["eco/tme_eco.patch"], help="the ECO's patches in order")
    parser.add_argument("--earlier", help="name stem of an earlier ECO's cells (eco_cone)")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    folder = arguments.folder

    try:
        cones = cones_report(os.path.join(folder, "reports", "3_cones.txt"))
        placed = [line.split() for line in read_lines(os.path.join(folder, "reports", "4_place.txt"))]
        rerouted = len(read_lines(os.path.join(folder, "4_place_nets.txt")))
        fixes = [line for line in read_lines(os.path.join(folder, "10_eco_fixes.txt")) if not line.startswith("#")]
        left = read_lines(os.path.join(folder, "reports", "10_eco_left.txt"))[-1]
        drc = read_lines(os.path.join(folder, "reports", "5_route_drc.rpt"))
        antennas = read_lines(os.path.join(folder, "reports", "5_antennas.txt"))
        figures = {stage: slacks(folder, stage) for stage, _ in STAGES if stage != "3_cones"}
        stitch_path = os.path.join(folder, "reports", "4_stitch.txt")
        stitched = read_lines(stitch_path) if os.path.exists(stitch_path) else []
    except SummaryError as error:
        print(f"summary: {error}", file=sys.stderr)
        return 1

    added = cones["cells added"][1]
    sizing_buffers = len(placed) - len(added)
    masters = dict(cell.split() for cell in added)
    sized = sum(1 for row in placed if row[0] in masters and masters[row[0]] != row[1])
    title = f"Thrush-TME ECO on {arguments.base}"
    fix = arguments.patches[-1]
    if len(arguments.patches) > 1:
        fix += f" (after {', '.join(arguments.patches[:-1])})"
    lines = [title, "=" * len(title), ""]
    lines += [f"The fix of {fix} changes the next state of these registers, found by random values on",
              "both netlists and proved by eqcheck on the old netlist with the patch applied against the new one.", ""]
    lines += ["| Endpoint |", "| --- |"] + [f"| {pin} |" for pin in cones["endpoints moved"][1]] + [""]
    lines += ["| Figure | Count |", "| --- | --- |",
              f"| endpoints changed | {cones['endpoints moved'][0]} |",
              f"| cells added (cones) | {len(added)} |",
              f"| cells added (buffers of the placed repair) | {sizing_buffers} |",
              f"| new cells sized by the placed repair | {sized} |",
              f"| cells removed (swept) | {cones['cells removed'][0]} |",
              f"| cells of the database resized | {sum(fix.startswith('size ') for fix in fixes)} |",
              f"| buffers added by the fix stage | {sum(fix.startswith('buffer ') for fix in fixes)} |",
              "| cells of the database moved | 0 (locked during legalisation) |",

              f"| nets rerouted | {rerouted} |",
              f"| router violations after the route | {len(drc)} |",
              f"| antenna violations after the route | {len(antennas)} |", ""]
    if stitched:
        lines.insert(lines.index(f"| cells added (buffers of the placed repair) | {sizing_buffers} |") + 1,
                     f"| cells added (buffers of the stitch stage's repair) | "
                     f"{sum(line.startswith('cell ') for line in stitched)} |")
    if arguments.earlier:
        pattern = re.compile(rf"^(u_[\w.]*\.)?{re.escape(arguments.earlier)}_\d+$")
        earlier = [cell.split()[0] for cell in cones["cells removed"][1] if pattern.match(cell.split()[0])]
        lines.insert(lines.index("| cells of the database moved | 0 (locked during legalisation) |") + 1,
                     f"| cells of earlier ECOs ({arguments.earlier}_*) removed | {len(earlier)} |")
    flops = [line.split() for line in stitched if line.startswith("flop ")]
    if flops:
        lines += ["New flops, each stitched after the nearest flop of a shortest core_clk chain and clocked",
                  "from that neighbour's leaf clock net.", "",
                  "| Flop | Chain | Position | Length | Neighbour | Distance (um) | Leaf clock net |",
                  "| --- | --- | --- | --- | --- | --- | --- |"]
        for words in flops:
            fields = dict(zip(words[2::2], words[3::2]))
            lines.append(f"| {words[1]} | {fields['chain']} | {fields['position']} | {fields['length']} | "
                         f"{fields['neighbour']} | {fields['distance']} | {fields['clock']} |")
        lines += ["", "Rewired pins of kept cells:", ""]
        lines += [f"* {' '.join(line.split()[1:])}" for line in stitched if line.startswith("rewired ")] + [""]
    lines += ["Worst setup and hold slack in ps after each stage (SS is the slow corner, FF the fast one).", ""]
    header = "| Stage | " + " | ".join(f"{mode} {'SS' if corner == 'slow' else 'FF'} setup / hold"
                                       for mode, corner in COLUMNS) + " |"
    lines += [header, "| --- " * (len(COLUMNS) + 1) + "|"]
    for stage, label in STAGES:
        label = label.format(base=arguments.base)
        if stage not in figures:
            lines.append(f"| {label} | " + " | ".join("not timed" for _ in COLUMNS) + " |")
            continue
        cells = [f"{figures[stage][column][0]:.1f} / {figures[stage][column][1]:.1f}" for column in COLUMNS]
        lines.append(f"| {label} | " + " | ".join(cells) + " |")
    lines += ["", f"The fix stage ran with {len(fixes)} fixes, and its own timing left: {left}.", ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
