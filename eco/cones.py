#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from layout_reader import LayoutError, read_lefs  # noqa: E402

CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>p?\d+(?:p\d+)?)(?P<fixed>f?)_(?P<suffix>ASAP7_75t_[A-Z]+)$")
INSTANCE = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*|\\\S+)\s+([A-Za-z_][A-Za-z0-9_$]*|\\\S+)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
FLOP = re.compile(r"^S?DFF|^SDF")
PATTERNS = 4096
WITNESS_PATTERNS = 64
PROOF_ATTEMPTS = 12
SEED = 20161


# LIBRARY
class Library:
    """Pin directions from the LEF, output functions of the logic cells from the slow Liberty."""

    def __init__(self, lef, liberty_files):
        self.masters = lef.macros
        self.functions = {}
        for path in liberty_files:
            self._read_liberty(path)
        self.compiled = {}

    def _read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    self.functions.setdefault(cell, {})[pin] = match.group(1)

    def kind(self, master):
        if master not in self.masters:
            raise LayoutError(f"no LEF macro {master}")
        lef_class = self.masters[master].lef_class
        if lef_class.startswith("BLOCK"):
            return "macro"
        if FLOP.match(master):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    def outputs(self, master):
        return [name for name, pin in self.masters[master].pins.items()
                if pin.direction == "OUTPUT" and not pin.is_supply]

    def inputs(self, master):
        return sorted(name for name, pin in self.masters[master].pins.items()
                      if pin.direction != "OUTPUT" and not pin.is_supply)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise LayoutError(f"no Liberty function for {master}/{pin}")
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)), key=len, reverse=True)
            for name in names:
                if name not in self.inputs(master):
                    raise LayoutError(f"{master}/{pin}: function '{text}' reads {name}, no input of the cell")
            body = re.sub(r"\b1\b", "-1", text.replace("!", "~").replace("*", "&").replace("+", "|"))
            arguments = ", ".join(self.inputs(master))
            self.compiled[key] = eval(f"lambda {arguments}: {body}")  # noqa: S307
        return self.compiled[key]


def base_function(master):
    """A master's function name, without drive and threshold flavour; delay cells are buffers, and a
    scan flop is the flop that it replaced."""
    match = CELL.match(master)
    base = match.group("base") if match else master
    if re.fullmatch(r"HB\d", base):
        return "BUF"
    return {"SDFH": "DFFHQN", "SDFL": "DFFLQN"}.get(base, base)


# NETLIST
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}                 # name -> (master, {pin: net})
        self.driver = {}                # net -> (cell, pin) or ("port", name)
        self.loads = {}                 # net -> [(cell, pin)]
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        start = text.index(");", text.index("module ")) + 2
        body = text[start:text.rindex("endmodule")]
        for kind, high, low, names in DECLARATION.findall(body):
            if kind == "wire":
                continue
            for name in names.split(","):
                name = plain(name)
                bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        for name in self.inputs:
            self.driver[name] = ("port", name)
        cells_text = DECLARATION.sub("", body)
        for master, name, connections in INSTANCE.findall(cells_text):
            master, name = plain(master), plain(name)
            if master not in library.masters:
                raise LayoutError(f"{path}: instance {name} of {master}, which no LEF holds")
            pins = {}
            for pin, expression in CONNECTION.findall(connections.strip()):
                expression = expression.strip()
                if expression.startswith("{"):
                    nets = [plain(part) for part in expression.strip("{} ").split(",")]
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                elif expression:
                    pins[pin] = plain(expression)
            for pin in pins:
                if pin not in library.masters[master].pins:
                    raise LayoutError(f"{path}: {name} ({master}) has no pin {pin}")
            self.cells[name] = (master, pins)
            outputs = set(library.outputs(master))
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise LayoutError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise LayoutError(f"{path}: no cell instances read")

    def registers(self, library):
        return {name for name, (master, _) in self.cells.items() if library.kind(master) == "flop"}

    def endpoints(self, library):
        """Input pins of flops, clock gates and macros, and output ports."""
        ends = {}
        for name, (master, pins) in self.cells.items():
            if library.kind(master) in ("flop", "gate", "macro"):
                for pin in library.inputs(master):
                    ends[(name, pin)] = pins.get(pin)
        for port in self.outputs:
            ends[("port", port)] = port
        return ends


# SIGNALS
class Signals:
    """Each net's canonical structure hash and its values under shared random leaf values."""

    def __init__(self, netlist, library, witnesses=()):
        self.netlist = netlist
        self.library = library
        self.witnesses = list(witnesses)
        self.patterns = 3 * PATTERNS + WITNESS_PATTERNS * len(self.witnesses)
        self.mask = (1 << self.patterns) - 1
        self.key = {}
        self.value = {}
        self.supports = {}
        self.order = self._order()
        for net in self.order:
            self._evaluate(net)

    def leaf(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            raise LayoutError(f"{self.netlist.path}: net {net} has no driver")
        if source[0] == "port":
            return ("port", source[1])
        cell, pin = source
        master = self.netlist.cells[cell][0]
        kind = self.library.kind(master)
        if kind == "tie":
            return ("const", "1" if master.startswith("TIEHI") else "0")
        if kind in ("flop", "gate", "macro"):
            return (kind, cell, pin)
        return None

    def support(self, root):
        """The leaves that a net's cone reads."""
        if root in self.supports:
            return self.supports[root]
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.supports[net] = frozenset() if leaf[0] == "const" else frozenset([leaf])
                stack.pop()
                continue
            master, pins = self.netlist.cells[self.netlist.driver[net][0]]
            inputs = [pins[pin] for pin in self.library.inputs(master)]
            waiting = [input_net for input_net in inputs if input_net not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            self.supports[net] = frozenset().union(*(self.supports[input_net] for input_net in inputs))
            stack.pop()
        return self.supports[root]

    def _leaf_value(self, leaf):
        """Random values, even, then mostly low and mostly high, and for each counterexample its
        values with the rest drawn anew. The skewed sets reach wide AND and OR terms."""
        draw = random.Random(repr(leaf))
        value = draw.getrandbits(self.patterns)
        block = (1 << PATTERNS) - 1
        low = draw.getrandbits(PATTERNS) & draw.getrandbits(PATTERNS) & draw.getrandbits(PATTERNS)
        high = block & ~(draw.getrandbits(PATTERNS) & draw.getrandbits(PATTERNS) & draw.getrandbits(PATTERNS))
        value = (value & ~(block << PATTERNS) & ~(block << 2 * PATTERNS)) | (low << PATTERNS) | (high << 2 * PATTERNS)
        if leaf[0] == "port":
            name = leaf[1]
        elif leaf[0] == "flop":
            name = f"{leaf[1]}:q"
        else:
            return value
        for index, witness in enumerate(self.witnesses):
            if name not in witness:
                continue
            bit = witness[name]
            start = 3 * PATTERNS + index * WITNESS_PATTERNS
            for offset in range(WITNESS_PATTERNS):
                # The state and its complement on QN: half the patterns each
                level = bit if leaf[0] == "port" or offset % 2 else 1 - bit
                position = 1 << (start + offset)
                value = value | position if level else value & ~position
        return value

    def _order(self):
        order, state = [], {}
        nets = list(self.netlist.driver)
        for root in nets:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise LayoutError(f"{self.netlist.path}: combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                if self.leaf(net) is None:
                    cell = self.netlist.driver[net][0]
                    master, pins = self.netlist.cells[cell]
                    for pin in self.library.inputs(master):
                        if pin not in pins:
                            raise LayoutError(f"{self.netlist.path}: {cell}/{pin} is open")
                        if state.get(pins[pin]) != 2:
                            stack.append((pins[pin], False))
        return order

    def _evaluate(self, net):
        leaf = self.leaf(net)
        if leaf is not None:
            self.key[net] = hashlib.sha1(repr(leaf).encode()).hexdigest()
            if leaf[0] == "const":
                self.value[net] = self.mask if leaf[1] == "1" else 0
            else:
                self.value[net] = self._leaf_value(leaf)
            return
        cell, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[cell]
        inputs = self.library.inputs(master)
        base = base_function(master)
        if base == "BUF":
            self.key[net] = self.key[pins[inputs[0]]]
        else:
            text = repr((base, pin, [(name, self.key[pins[name]]) for name in inputs]))
            self.key[net] = hashlib.sha1(text.encode()).hexdigest()
        function = self.library.function(master, pin)
        self.value[net] = function(*(self.value[pins[name]] for name in inputs)) & self.mask


def load(arguments):
    lef = read_lefs(arguments)
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    liberty = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_[RL]VT_SS_nldm_*.lib*")))
    if not liberty:
        raise LayoutError(f"no slow Liberty in {lib_dir}")
    library = Library(lef, liberty)
    return library


# REGISTERS
def check_registers(old, new, library):
    before, after = old.registers(library), new.registers(library)
    added, removed = sorted(after - before), sorted(before - after)
    for name in sorted(after & before):
        if library.kind(new.cells[name][0]) != library.kind(old.cells[name][0]):
            added.append(name)
    if added:
        print(f"cones: the new netlist has {len(added)} registers that the old lacks, such as {added[:5]}; "
              "new flops would need scan stitching, which this ECO does not do", file=sys.stderr)
    if removed:
        print(f"cones: the new netlist lacks {len(removed)} registers of the old, such as {removed[:5]}",
              file=sys.stderr)
    if added or removed:
        return 1
    print(f"cones: {len(after)} registers, the same names in both netlists")
    return 0


# PATCH
def tcl_word(text):
    if re.search(r"[\s{}\\\"]", text):
        raise LayoutError(f"name {text!r} cannot be written as a plain Tcl word")
    return "{" + text + "}"


class Patch:
    """New cells of the changed cones, and the old signals at which they meet the database."""

    def __init__(self, old, new, library, old_signals, new_signals, database, base, base_signals):
        self.old, self.new, self.library = old, new, library
        self.database = database
        self.base, self.base_signals = base, base_signals
        self.old_signals, self.new_signals = old_signals, new_signals
        self.by_value = {}
        for net in old_signals.order:
            self.by_value.setdefault(old_signals.value[net], []).append(net)
        self.by_key = {}
        for net in old_signals.order:
            self.by_key.setdefault(old_signals.key[net], []).append(net)
        old_ends, new_ends = old.endpoints(library), new.endpoints(library)
        self.changed = []
        for end, net in sorted(new_ends.items()):
            before = old_ends.get(end)
            if (before is None) != (net is None):
                raise LayoutError(f"endpoint {end} is open in one netlist only")
            if net is not None and old_signals.value[before] != new_signals.value[net]:
                self.changed.append((end, before, net))
        self.cells = {}                 # new cell -> eco name
        self.nets = {}                  # new net -> eco name
        self.reused = {}                # new net -> old net
        for end, before, net in self.changed:
            self._cover(end, net)

    def _old_match(self, net):
        leaf = self.new_signals.leaf(net)
        if leaf is not None and leaf[0] != "const":
            cell = leaf[1] if leaf[0] != "port" else None
            if leaf[0] == "port":
                return leaf[1] if leaf[1] in self.old.driver else None
            if cell not in self.old.cells:
                raise LayoutError(f"the new cone reads {cell}, which the old netlist lacks")
            net = self._old_output(cell, leaf[2])
            if not self.old_reference(net):
                raise LayoutError(f"the new cone reads {cell}/{leaf[2]}, which the database lacks")
            return net
        # Among old nets of the same values, only one that reads exactly the same leaves; nearly constant
        # signals agree with many others on random values alone
        candidates = self.by_value.get(self.new_signals.value[net], [])
        if not candidates:
            return None
        support = self.new_signals.support(net)
        key = self.new_signals.key[net]
        fitting = [candidate for candidate in candidates if self.old_signals.support(candidate) == support
                   and self.old_reference(candidate)]
        fitting.sort(key=lambda candidate: self.old_signals.key[candidate] != key)
        return fitting[0] if fitting else None

    def _old_output(self, cell, pin):
        net = self.old.cells[cell][1].get(pin)
        if net is None:
            raise LayoutError(f"{cell}/{pin} drives no net in the old netlist")
        return net

    def _cover(self, end, root):
        stack = [root]
        while stack:
            net = stack.pop()
            if net in self.nets or net in self.reused:
                continue
            if end[0] == "port":
                raise LayoutError(f"output port {end[1]} changes, and this flow moves no port")
            if end[1] in ("CLK", "SE", "SI", "clk", "rclk", "wclk"):
                raise LayoutError(f"{end[0]}/{end[1]} changes, and this flow rewires no clock or scan pin")
            match = self._old_match(net)
            if match is not None:
                self.reused[net] = match
                continue
            cell, pin = self.new.driver[net]
            master, pins = self.new.cells[cell]
            if self.library.kind(master) not in ("logic", "tie"):
                raise LayoutError(f"the new cone of {end} needs {cell} ({master}), which is no logic cell")
            self.cells.setdefault(cell, f"eco_cone_{len(self.cells)}")
            self.nets[net] = f"eco_cone_net_{len(self.nets)}"
            for input_pin in self.library.inputs(master):
                stack.append(pins[input_pin])

    def old_reference(self, net):
        """Database places that carry an old signal: its driver, then drivers of structurally equal nets."""
        references = []
        for candidate in [net] + [other for other in self.by_key[self.old_signals.key[net]] if other != net]:
            source = self.old.driver[candidate]
            if source[0] == "port":
                references.append(["port", "-", source[1]])
                continue
            cell, pin = source
            base = base_function(self.old.cells[cell][0])
            # Only cells that the database still holds with the same function; repair removed or rebuilt some
            if base_function(self.database.get(cell, "")) != base:
                continue
            # Repair reuses inverters in pairs, so a kept cell can carry the complement of its synthesised
            # signal: the database's own netlist must give the same values there
            layout_net = self.base.cells.get(cell, (None, {}))[1].get(pin)
            if layout_net is None or self.base_signals.value[layout_net] != self.old_signals.value[candidate]:
                continue
            references.append([base, cell, pin])
        return references

    def reference(self, net):
        if net in self.nets:
            return "eco " + tcl_word(self.nets[net])
        old_net = self.reused[net]
        words = " ".join("{" + " ".join(tcl_word(part) for part in reference) + "}"
                         for reference in self.old_reference(old_net))
        return "old {" + words + "}"

    def write(self, path):
        with open(path, "w") as handle:
            for cell, name in sorted(self.cells.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
                master, pins = self.new.cells[cell]
                handle.write(f"cell {tcl_word(name)} {tcl_word(master)}\n")
                for pin, net in sorted(pins.items()):
                    handle.write(f"connect {tcl_word(name)} {tcl_word(pin)} {self.reference(net)}\n")
            for end, before, net in self.changed:
                handle.write(f"endpoint {tcl_word(end[0])} {tcl_word(end[1])} {self.reference(net)}\n")

    # PATCHED NETLIST
    def patched_netlist(self, path):
        """The old netlist with the patch applied, in the old netlist's own names."""
        cells = {name: (master, dict(pins)) for name, (master, pins) in self.old.cells.items()}
        names = dict(self.nets)

        def net_name(net):
            return names[net] if net in names else self.reused[net]

        for cell, name in self.cells.items():
            master, pins = self.new.cells[cell]
            cells[name] = (master, {pin: net_name(net) for pin, net in pins.items()})
        for end, before, net in self.changed:
            cells[end[0]][1][end[1]] = net_name(net)
        ports = set(self.old.inputs) | set(self.old.outputs)

        def word(net):
            if net in ports or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net):
                return net
            return "\\" + net + " "

        with open(self.old.path) as handle:
            text = handle.read()
        header = text[:text.index(");", text.index("module ")) + 2]
        declarations = [line for line in text[len(header):].splitlines()
                        if re.match(r"\s*(input|output|inout|wire)\b", line)]
        with open(path, "w") as handle:
            handle.write(header + "\n")
            handle.write("\n".join(declarations) + "\n")
            for net in sorted(set(names.values())):
                handle.write(f"  wire {word(net)};\n")
            for name, (master, pins) in cells.items():
                groups = {}
                for pin, net in pins.items():
                    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                    if match:
                        groups.setdefault(match.group(1), {})[int(match.group(2))] = net
                    else:
                        groups[pin] = net
                parts = []
                for pin, net in groups.items():
                    if isinstance(net, dict):
                        bits = [word(net[index]) for index in sorted(net, reverse=True)]
                        parts.append(f".{pin}({{ {', '.join(bits)} }})")
                    else:
                        parts.append(f".{pin}({word(net)})")
                handle.write(f"  {master} {word(name)} (\n    " + ",\n    ".join(parts) + "\n  );\n")
            handle.write("endmodule\n")


# PROOF
def prove(patched_path, new_path, folder):
    """Counterexamples of eqcheck against the patched old netlist, none once it equals the new one."""
    folder = os.path.realpath(folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    for source, name in ((patched_path, "patched.v"), (new_path, "new.v")):
        with open(source) as handle, open(os.path.join(inputs, name), "w") as target:
            target.write(handle.read())
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_[RL]VT_SS_nldm_*.lib*")))
    libraries += [os.path.join(lib_dir, f"{macro}.lib") for macro in ("fakeram_256x128", "fakeregfile_128x64")]
    job = os.path.join(folder, "job.yaml")
    with open(job, "w") as handle:
        handle.write("input_paths: [in/new.v, in/patched.v]\n")
        handle.write("verilog_design1_top: tme\nverilog_design2_top: tme\n")
        handle.write("liberty_files: [" + ", ".join(f'"{path}"' for path in libraries) + "]\n")
        handle.write("registers: paired\nclock: [core_clk, fab_clk]\ncontrol_rule: off\n")
        handle.write("report_json: report.json\nlog_file: eqcheck.log\nthreads: 8\nbudget_wall_s: 1200\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "eqcheck.out"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode == 0:
        print(f"cones: eqcheck finds the patched old netlist equal to the new one ({folder})")
        return []
    if result.returncode != 1:
        verdict = "gave no answer" if result.returncode == 2 else f"stopped with exit {result.returncode}"
        raise LayoutError(f"eqcheck {verdict} on the patched netlist against the new one; see {folder}/eqcheck.log")
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    witnesses = []
    for difference in report.get("comparison", {}).get("differences", []):
        witnesses.append({name: value for name, value in difference.get("witness", {}).items()
                          if not name.startswith("$")})
    for failing in report.get("diagnosis", {}).get("failing", []):
        witnesses.append(dict(failing.get("leaves", {})))
    witnesses = [witness for witness in witnesses if witness]
    if not witnesses:
        raise LayoutError(f"eqcheck finds a difference but gives no counterexample; see {folder}/eqcheck.log")
    return witnesses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("registers", "cones"))
    parser.add_argument("old", help="synthesised netlist of the database")
    parser.add_argument("new", help="synthesised netlist of the patched RTL")
    parser.add_argument("-o", "--output", help="cone patch for the layout")
    parser.add_argument("--proof", help="folder of the equivalence run on the patched netlist")
    parser.add_argument("--database", help="instances and masters of the layout, one a line")
    parser.add_argument("--database-netlist", help="logical netlist of the layout")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    try:
        library = load(arguments)
        old = Netlist(arguments.old, library)
        new = Netlist(arguments.new, library)
        if check_registers(old, new, library):
            return 1
        if arguments.action == "registers":
            return 0
        if not arguments.output or not arguments.proof:
            raise LayoutError("cones needs --output and --proof")
        # Signals that agree on random values are taken as equal until eqcheck refutes them; each
        # counterexample it gives is added to the values and the patch is drawn again
        if not arguments.database or not arguments.database_netlist:
            raise LayoutError("cones needs --database and --database-netlist, the cell list and netlist of the layout")
        base = Netlist(arguments.database_netlist, library)
        database = {}
        with open(arguments.database) as handle:
            for line in handle:
                name, master = line.split()
                database[name.replace("\\", "")] = master
        witnesses = []
        patched = os.path.join(arguments.proof, "patched.v")
        os.makedirs(arguments.proof, exist_ok=True)
        for attempt in range(1, PROOF_ATTEMPTS + 1):
            old_signals = Signals(old, library, witnesses)
            new_signals = Signals(new, library, witnesses)
            base_signals = Signals(base, library, witnesses)
            patch = Patch(old, new, library, old_signals, new_signals, database, base, base_signals)
            if not patch.changed:
                raise LayoutError("no endpoint changes under the patched RTL, so there is nothing to lay out")
            print(f"cones: attempt {attempt}: {len(patch.changed)} endpoints changed, {len(patch.cells)} new cells")
            patch.patched_netlist(patched)
            found = prove(patched, arguments.new, os.path.join(arguments.proof, f"attempt_{attempt}"))
            if not found:
                break
            witnesses += found
        else:
            raise LayoutError(f"the patched netlist still differs from the new one after {PROOF_ATTEMPTS} attempts")
        patch.write(arguments.output)
        for end, before, net in patch.changed:
            print(f"cones: changed endpoint {end[0]}/{end[1]}")
        print(f"cones: {len(patch.changed)} endpoints changed, {len(patch.cells)} new cells, "
              f"{len(patch.reused)} old signals read; patch in {arguments.output}")
    except (LayoutError, OSError) as error:
        print(f"cones: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
