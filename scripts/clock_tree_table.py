#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import LayoutError, run_check  # noqa: E402

GROUPS = ("register", "gate", "macro")
GROUP_NAMES = {"register": "registers", "gate": "clock gates", "macro": "macros"}
PIN_NAMES = {"data": "data (D)", "scan_input": "scan input (SI)", "scan_enable": "scan enable (SE)",
             "enable": "enable (ENA)", "test_enable": "test enable (SE)", "input": "inputs"}
CORNERS = ("slow", "fast")

# Record lines of scripts/check_clock_skew.tcl: key, number of words after it (None: the rest of the line)
FIELDS = {"layout": 2, "mode": 2, "corner": 1, "parasitics": None, "skew": 3, "latency": 3, "sinks": 5,
          "hold": 5, "hold_total": 2}


def read_record(path):
    if not os.path.isfile(path):
        raise LayoutError(f"record {path} does not exist (make skew writes it)")
    record = {"skew": {}, "latency": {}, "sinks": {}, "hold": {}}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            size = FIELDS.get(key, -1)
            if size == -1 or (size is not None and len(values) != size) or (size is None and not values):
                raise LayoutError(f"{path}:{number}: line not understood: {line.strip()}")
            try:
                if key in ("layout", "mode"):
                    record[key] = values
                elif key == "corner":
                    record[key] = values[0]
                elif key == "parasitics":
                    record[key] = " ".join(values)
                elif key == "skew":
                    record["skew"][values[0], values[1]] = float(values[2])
                elif key == "latency":
                    record["latency"][values[0]] = (float(values[1]), float(values[2]))
                elif key == "sinks":
                    record["sinks"][values[0], values[1]] = (int(values[2]), float(values[3]), float(values[4]))
                elif key == "hold":
                    record["hold"][tuple(values[:3])] = (int(values[3]), int(values[4]))
                else:
                    record[key] = (int(values[0]), int(values[1]))
            except ValueError:
                raise LayoutError(f"{path}:{number}: not a number in: {line.strip()}") from None
    for key in ("layout", "mode", "corner", "parasitics", "hold_total"):
        if key not in record:
            raise LayoutError(f"{path}: no '{key}' line")
    if record["corner"] not in CORNERS:
        raise LayoutError(f"{path}: corner {record['corner']} is not slow or fast")
    clocks = sorted(record["latency"])
    if not clocks:
        raise LayoutError(f"{path}: no clock")
    for clock in clocks:
        for check in ("setup", "hold"):
            if (clock, check) not in record["skew"]:
                raise LayoutError(f"{path}: no {check} skew of {clock}")
        if (clock, "register") not in record["sinks"]:
            raise LayoutError(f"{path}: no register clock pins of {clock}")
    record["clocks"] = clocks
    return record


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines)


def ps(value):
    return f"{value:.1f}"


def by_mode(records, modes, corner, figures_of):
    """(figures, mode names) for one corner, the modes with equal figures together."""
    groups = []
    for mode in modes:
        figures = figures_of(records[mode, corner])
        for group in groups:
            if group[0] == figures:
                group[1].append(mode)
                break
        else:
            groups.append((figures, [mode]))
    return [(figures, ", ".join(names)) for figures, names in groups]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("records", nargs="+", help="records of check_clock_skew.tcl, one per mode and corner")
    arguments = parser.parse_args()

    records = {}
    for path in arguments.records:
        record = read_record(path)
        key = (record["mode"][0], record["corner"])
        if key in records:
            raise LayoutError(f"{path}: mode {key[0]} at {key[1]} is given twice")
        records[key] = record
    modes = sorted({mode for mode, _ in records})
    for mode in modes:
        for corner in CORNERS:
            if (mode, corner) not in records:
                raise LayoutError(f"no record of mode {mode} at the {corner} corner")
    first = records[modes[0], CORNERS[0]]
    for key, record in records.items():
        if record["layout"][0] != first["layout"][0]:
            raise LayoutError(f"records of two layouts: {first['layout'][1]} and {record['layout'][1]}")
        if record["clocks"] != first["clocks"]:
            raise LayoutError(f"mode {key[0]} at {key[1]} has clocks {record['clocks']}, not {first['clocks']}")
        # Hold buffers are counted on the netlist, so every run must find the same
        if record["hold"] != first["hold"] or record["hold_total"] != first["hold_total"]:
            raise LayoutError(f"mode {key[0]} at {key[1]} counts other hold buffers than {modes[0]} at slow")

    sources = sorted({record["parasitics"] for record in records.values()})
    print(".. Tables written by make skew (scripts/check_clock_skew.tcl, scripts/clock_tree_table.py).")
    print()
    print(f"Figures of ``{first['layout'][1]}`` (sha256 {first['layout'][0]}) in modes {' and '.join(modes)}, "
          f"with parasitics from {' and '.join(sources)}.")
    print()

    # Modes whose figures agree share a row
    rows = []
    for clock in first["clocks"]:
        for group in GROUPS:
            for corner in CORNERS:
                for figures, names in by_mode(records, modes, corner, lambda record: record["sinks"].get((clock, group))):
                    if figures is None:
                        continue
                    count, low, high = figures
                    rows.append([f"``{clock}``", GROUP_NAMES[group], f"{count:,}", names, corner,
                                 f"{ps(low)} to {ps(high)}", ps(high - low)])
    print(list_table(["Clock", "Sinks", "Clock pins", "Mode", "Corner", "Insertion (ps)", "Spread (ps)"], rows))
    print()

    rows = []
    for clock in first["clocks"]:
        for corner in CORNERS:
            figures_of = lambda record: (record["latency"][clock], record["skew"][clock, "setup"],  # noqa: E731
                                         record["skew"][clock, "hold"])
            for ((low, high), setup, hold), names in by_mode(records, modes, corner, figures_of):
                rows.append([f"``{clock}``", names, corner, f"{ps(low)} to {ps(high)}", ps(setup), ps(hold)])
    print(list_table(["Clock", "Mode", "Corner", "Earliest early to latest late arrival (ps)", "Setup skew (ps)",
                      "Hold skew (ps)"], rows))
    print()

    rows = []
    for clock in first["clocks"]:
        for group in GROUPS:
            if (clock, group) not in first["sinks"]:
                continue
            kinds = sorted(kind for found, sink, kind in first["hold"] if (found, sink) == (clock, group))
            if not kinds:
                rows.append([f"``{clock}``", GROUP_NAMES[group], "any", "0", "0"])
            for kind in kinds:
                pins, buffers = first["hold"][clock, group, kind]
                rows.append([f"``{clock}``", GROUP_NAMES[group], PIN_NAMES.get(kind, kind), f"{pins:,}",
                             f"{buffers:,}"])
    total, elsewhere = first["hold_total"]
    rows.append(["any", "inside logic, not ending at a sink", "", "", f"{elsewhere:,}"])
    rows.append(["all", "", "", "", f"{total:,}"])
    print(list_table(["Clock", "Sinks", "Input", "Inputs with hold buffers", "Hold buffers"], rows))
    return False


if __name__ == "__main__":
    run_check(main)
