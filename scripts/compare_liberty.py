#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys

# Ports whose arcs the models take from shift mode
SCAN_PORTS = ("scan_in*", "scan_out*", "scan_en")
LIMIT_PS = 2.0
LISTED = 10

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.DOTALL)


class LibertyError(Exception):
    pass


# LIBERTY READER


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def arguments_until_close():
        nonlocal position
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise LibertyError(f"{path}: group {group.kind} ({group.name}) has no closing brace")
            word = tokens[position]
            if word == "}":
                position += 1
                return group
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[word] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                values = arguments_until_close()
                if tokens[position] == "{":
                    position += 1
                    group.groups.append(group_body(Group(word, values)))
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.complex[word] = values
            else:
                raise LibertyError(f"{path}: statement {word} {tokens[position]} not understood")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise LibertyError(f"{path}: no library group")
    position = 2
    library = Group("library", arguments_until_close())
    if tokens[position] != "{":
        raise LibertyError(f"{path}: library has no body")
    position += 1
    group_body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    """A lookup table with its axes named by the template's variables"""

    def __init__(self, group, templates):
        template = templates.get(group.name)
        if group.name != "scalar" and template is None:
            raise LibertyError(f"table {group.kind} uses unknown template {group.name}")
        self.axes = []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                continue
            index = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            self.axes.append((variable, numbers(",".join(index))))
        rows = [numbers(row) for row in group.complex.get("values", [])]
        if not rows:
            raise LibertyError(f"table {group.kind} has no values")
        self.values = rows if len(self.axes) == 2 else [[value for row in rows for value in row]]

    def lookup(self, point):
        if not self.axes:
            return self.values[0][0]
        weights = []
        for variable, index in self.axes:
            if variable not in point:
                raise LibertyError(f"no value given for table variable {variable}")
            weights.append(interpolation(index, point[variable]))
        if len(self.axes) == 1:
            (low, high, share), = weights
            row = self.values[0]
            return row[low] + (row[high] - row[low]) * share
        (row_low, row_high, row_share), (column_low, column_high, column_share) = weights
        def along(row):
            return self.values[row][column_low] + (self.values[row][column_high] - self.values[row][column_low]) * column_share
        return along(row_low) + (along(row_high) - along(row_low)) * row_share


def interpolation(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    high = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
    low = high - 1
    return low, high, (value - index[low]) / (index[high] - index[low])


def model_arcs(path, load, slew):
    """{(kind, port, clock, edge): ps} at the given input slew and external load, and the pin count"""
    library = read_liberty(path)
    if library.attributes.get("time_unit", "").strip('"') != "1ps":
        raise LibertyError(f"{path}: time unit {library.attributes.get('time_unit')}, 1ps expected")
    templates = {group.name: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins.extend(bus.children("pin"))
    arcs = {}
    for pin in pins:
        # The output tables count the port's own capacitance into the load
        capacitance = float(pin.attributes.get("capacitance", 0))
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                 "input_net_transition": slew, "total_output_net_capacitance": load + capacitance}
        for timing in pin.children("timing"):
            clock = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "")
            if kind in ("setup_rising", "hold_rising"):
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                kind = kind.split("_")[0]
            elif kind == "rising_edge":
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                kind = "early" if "sdf_cond" in timing.attributes else "late"
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise LibertyError(f"{path}: pin {pin.name}: timing type {kind} is not compared")
            for edge, table in tables.items():
                groups = timing.children(table)
                if len(groups) != 1:
                    raise LibertyError(f"{path}: pin {pin.name}: {len(groups)} {table} tables for {clock} {kind}")
                key = (kind, pin.name, clock, edge)
                if key in arcs:
                    raise LibertyError(f"{path}: pin {pin.name}: two {kind} arcs to {clock}")
                arcs[key] = Table(groups[0], templates).lookup(point)
    return arcs, len(pins)


# OWN TIMING


def own_arcs(path):
    arcs = {}
    ended = False
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] in ("corner", "mode"):
                continue
            if words[0] == "end" and len(words) == 2:
                if int(words[1]) != len(arcs):
                    raise LibertyError(f"{path}: ends with {words[1]} figures, {len(arcs)} read")
                ended = True
                continue
            if ended or len(words) != 5 or words[0] not in ("setup", "hold", "late", "early") \
                    or words[3] not in ("rise", "fall"):
                raise LibertyError(f"{path}:{number}: line not understood: {line.strip()}")
            arcs[tuple(words[:4])] = float(words[4])
    if not ended:
        raise LibertyError(f"{path}: no end line, so the timing run was cut short")
    return arcs


def sdc_load(path):
    with open(path, encoding="utf-8") as handle:
        loads = re.findall(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", handle.read(), re.MULTILINE)
    if len(loads) != 1:
        raise LibertyError(f"{path}: {len(loads)} set_load lines on all outputs, one expected")
    return float(loads[0])


def is_scan(port):
    name = port.split("[")[0]
    return any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in SCAN_PORTS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--func", required=True, help="own timing of the func mode")
    parser.add_argument("--shift", required=True, help="own timing of the shift mode, for the scan ports")
    parser.add_argument("--sdc", required=True, help="SDC whose output load the figures are read at")
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest difference in ps")
    arguments = parser.parse_args()

    try:
        load = sdc_load(arguments.sdc)
        # No driving cell and no input transition: every port and clock edge is taken at zero slew
        model, pins = model_arcs(arguments.liberty, load, 0.0)
        func = own_arcs(arguments.func)
        shift = own_arcs(arguments.shift)
    except (LibertyError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR {error}")
        return 1
    own = {key: value for key, value in func.items() if not is_scan(key[1])}
    own.update({key: value for key, value in shift.items() if is_scan(key[1])})

    print(f"table point: input and clock slew 0 ps, load {load:g} fF and the port's own capacitance")
    differences = []
    missing = []
    for key in sorted(set(model) | set(own)):
        if key not in model or key not in own:
            missing.append(f"{' '.join(key)} only in the {'model' if key in model else 'own timing'}")
            continue
        differences.append((abs(model[key] - own[key]), model[key] - own[key], key))
    differences.sort(reverse=True)
    over = [item for item in differences if item[0] > arguments.limit]
    print(f"FIGURE liberty_pins {pins}")
    print(f"FIGURE liberty_arcs {len(model)}")
    print(f"FIGURE compared_arcs {len(differences)}")
    print(f"FIGURE arcs_unmatched {len(missing)}")
    print(f"FIGURE arcs_over_limit {len(over)}")
    if differences:
        largest, signed, key = differences[0]
        print(f"FIGURE largest_difference_ps {signed:.2f}")
        print(f"largest difference {signed:+.2f} ps at {' '.join(key)}")
    for kind in ("setup", "hold", "late", "early"):
        found = [item for item in differences if item[2][0] == kind]
        if found:
            print(f"{kind}: {len(found)} arcs, largest difference {found[0][1]:+.2f} ps at {found[0][2][1]} "
                  f"({found[0][2][2]}, {found[0][2][3]})")
    for text in missing[:LISTED]:
        print(f"UNMATCHED {text}")
    for size, signed, key in over[:LISTED]:
        print(f"OVER {' '.join(key)}: model {model[key]:.2f} ps, own {own[key]:.2f} ps ({signed:+.2f} ps)")
    failed = bool(over or missing or not differences)
    print("FAIL" if failed else "PASS", "compare_liberty", arguments.liberty)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
