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
def register_name(cell):
    """A register's RTL name, without the suffix that synthesis gives its flop."""
    return cell.split("$", 1)[0]


def check_registers(old, new, library, expected=()):
    """Register names of both netlists; the new one may add exactly the registers that the patch names."""
    before, after = old.registers(library), new.registers(library)
    added, removed = sorted(after - before), sorted(before - after)
    changed = [name for name in sorted(after & before)
               if library.kind(new.cells[name][0]) != library.kind(old.cells[name][0])]
    wanted = set(expected)
    unexpected = [name for name in added if register_name(name) not in wanted] + changed
    missing = sorted(wanted - {register_name(name) for name in added})
    if unexpected:
        print(f"cones: the new netlist has {len(unexpected)} registers that the old lacks, such as {unexpected[:5]}; "
              "the ECO adds only the registers that it names", file=sys.stderr)
    if missing:
        print(f"cones: the patch is to add {missing}, which the new netlist lacks", file=sys.stderr)
    if removed:
        print(f"cones: the new netlist lacks {len(removed)} registers of the old, such as {removed[:5]}",
              file=sys.stderr)
    if unexpected or missing or removed:
        return 1
    if added:
        print(f"cones: {len(after)} registers, the names of the old netlist and {len(added)} that the patch adds: "
              f"{', '.join(added)}")
    else:
        print(f"cones: {len(after)} registers, the same names in both netlists")
    return 0


def new_registers(old, new, library):
    return sorted(new.registers(library) - old.registers(library))


def scan_twin(master):
    """The kit's scan flop of the same drive and edge, as the layout's scan swap gives every flop."""
    match = re.fullmatch(r"DFF([HL])QNx(\d+)_(ASAP7_75t_[A-Z]+)", master)
    if not match:
        raise LayoutError(f"{master} has no scan twin in the kit")
    return f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}"


# NAMES
def unit_of(name):
    """The chain of u_ levels that begins a flattened name, as flow/common.tcl reads it."""
    unit = []
    for level in plain(name).split(".")[:-1]:
        if not level.startswith("u_") or level.startswith(("u_sync_", "u_icg_")):
            break
        unit.append(level)
    return unit


def common_unit(units):
    units = list(units)
    if not units:
        return ""
    shared = units[0]
    for unit in units[1:]:
        length = 0
        while length < min(len(shared), len(unit)) and shared[length] == unit[length]:
            length += 1
        shared = shared[:length]
    return ".".join(shared)


# LAYOUT
# Endpoints whose function the layout does not carry from synthesis: clocks, scan pins and scan outputs
LAYOUT_PINS = ("CLK", "SE", "SI", "clk", "rclk", "wclk")


def check_layout(old, base, library, old_signals, base_signals):
    """Every endpoint of the old netlist has the same values in the layout's own netlist."""
    old_ends, base_ends = old.endpoints(library), base.endpoints(library)
    missing, differ = [], []
    for end, net in sorted(old_ends.items()):
        if net is None or end[1] in LAYOUT_PINS or (end[0] == "port" and end[1].startswith("scan_out")):
            continue
        layout_net = base_ends.get(end)
        if layout_net is None:
            missing.append(end)
        elif old_signals.value[net] != base_signals.value[layout_net]:
            differ.append(end)
    if missing:
        raise LayoutError(f"the layout lacks {len(missing)} endpoints of the old netlist, such as {missing[:3]}")
    if differ:
        raise LayoutError(f"the old netlist and the layout's own netlist differ at {len(differ)} endpoints, "
                          f"such as {differ[:3]}")
    return len(old_ends)


# CLOCK ENABLES
def clock_gates(netlist, library):
    """Each clock gate with the set of flops that it clocks."""
    gates = {}
    for name, (master, pins) in netlist.cells.items():
        if library.kind(master) == "flop":
            source = netlist.driver.get(pins.get("CLK"))
            if source and source[0] != "port" and library.kind(netlist.cells[source[0]][0]) == "gate":
                gates.setdefault(source[0], set()).add(name)
    return {gate: frozenset(flops) for gate, flops in gates.items()}


def enable(netlist, signals, library, flop):
    """Values of the enable of a flop's clock gate, or all ones for a flop on a free clock."""
    clock = netlist.cells[flop][1].get("CLK")
    source = netlist.driver.get(clock)
    if source is None or source[0] == "port":
        return signals.mask
    master, pins = netlist.cells[source[0]]
    if library.kind(master) != "gate":
        return signals.mask
    return (signals.value[pins["ENA"]] | signals.value[pins["SE"]]) & signals.mask


def next_state(netlist, signals, flop, data, enabled):
    """What a flop stores after the clock: D where its gate opens, else its own state (the complement of QN)."""
    output = netlist.cells[flop][1]["QN"]
    state = ~signals.value[output] & signals.mask
    return (enabled & signals.value[data]) | (~enabled & state & signals.mask)


# PATCH
def tcl_word(text):
    if re.search(r"[\s{}\\\"]", text):
        raise LayoutError(f"name {text!r} cannot be written as a plain Tcl word")
    return "{" + text + "}"


class Patch:
    """New cells of the changed cones, and the old signals at which they meet the database."""

    def __init__(self, old, new, library, old_signals, new_signals, database, base, base_signals,
                 stem="eco_cone", unit_names=False, flops=(), own_repeaters=False):
        self.old, self.new, self.library = old, new, library
        self.database = database
        self.base, self.base_signals = base, base_signals
        self.old_signals, self.new_signals = old_signals, new_signals
        self.flops = sorted(flops)      # registers that the patch adds, under their own names
        self.own_repeaters = own_repeaters
        self.by_value = {}
        for net in old_signals.order:
            self.by_value.setdefault(old_signals.value[net], []).append(net)
        self.by_key = {}
        for net in old_signals.order:
            self.by_key.setdefault(old_signals.key[net], []).append(net)
        old_ends, new_ends = old.endpoints(library), new.endpoints(library)
        old_gates, new_gates = clock_gates(old, library), clock_gates(new, library)
        # Synthesis may deal its clock gates to other enable groups after a change elsewhere, so a new gate
        # stands for the old one that clocks the same registers
        self.old_gates = old_gates
        by_flops = {flops: gate for gate, flops in old_gates.items()}
        paired = {gate: by_flops[flops] for gate, flops in new_gates.items() if flops in by_flops}
        old_gate_of = {flop: gate for gate, flops in old_gates.items() for flop in flops}
        new_gate_of = {flop: gate for gate, flops in new_gates.items() for flop in flops}
        self.changed = []
        self.regated = []
        for end, net in sorted(new_ends.items()):
            if end[0] in self.flops:
                continue
            kind = library.kind(new.cells[end[0]][0]) if end[0] != "port" else "port"
            if kind == "flop" and end[1] == "CLK":
                continue
            if kind == "gate":
                # A gate's enable is a data input; its clock and test enable are the layout's
                if end[1] != "ENA":
                    continue
                if end[0] not in paired:
                    continue
                end = (paired[end[0]], "ENA")
            before = old_ends.get(end)
            if (before is None) != (net is None):
                raise LayoutError(f"endpoint {end} is open in one netlist only")
            if net is None:
                continue
            if kind == "flop" and end[1] == "D":
                gate = new_gate_of.get(end[0])
                if old_gate_of.get(end[0]) != (paired.get(gate, ("unpaired", gate)) if gate else None):
                    old_enable = enable(old, old_signals, library, end[0])
                    new_enable = enable(new, new_signals, library, end[0])
                    if next_state(old, old_signals, end[0], before, old_enable) == \
                            next_state(new, new_signals, end[0], net, new_enable):
                        self.regated.append(end[0])
                        continue
                    raise LayoutError(f"the patch changes the next state of {end[0]}, which synthesis puts behind "
                                      "another clock gate; this flow moves no register to another gate")
            if old_signals.value[before] != new_signals.value[net]:
                self.changed.append((end, before, net))
        self.cells = {}                 # new cell -> eco name
        self.nets = {}                  # new net -> eco name
        self.reused = {}                # new net -> old net
        for end, before, net in self.changed:
            self._cover(end, net)
        for flop in self.flops:
            self._add_flop(flop)
        for flop in self.flops:
            self._check_flop_loads(flop)
        self._name(stem, unit_names)

    # NEW FLOPS
    # A new register comes in as the scan twin of its synthesised flop, with its D cone; the stitch stage
    # gives it SI, SE and a leaf of the clock tree, so its clock must be core_clk without a gate
    def _add_flop(self, flop):
        master, pins = self.new.cells[flop]
        scan_twin(master)
        clock = pins.get("CLK")
        if self.new.driver.get(clock) != ("port", "core_clk") or clock not in self.old.driver:
            raise LayoutError(f"new register {flop} is clocked by {clock}, not by the core_clk port itself; only an "
                              "ungated core_clk flop can be hung on a leaf of the clock tree")
        self.reused[clock] = clock
        self._cover((flop, "D"), pins["D"])

    def _check_flop_loads(self, flop):
        # Only once every cone is covered, since one new flop may feed only another's D cone
        master, pins = self.new.cells[flop]
        output = [net for pin, net in pins.items() if pin in self.library.outputs(master)]
        if not output or output[0] not in self.nets:
            raise LayoutError(f"new register {flop} drives nothing that the changed cones read")

    def _name(self, stem, unit_names):
        """Cells and nets in the order found. With unit names, each takes the unit of the registers that its
        cone serves (their common u_ levels), so that u_post_in.eco_1_2_cone_3 feeds only u_post_in."""
        cell_order = list(self.cells)
        net_order = list(self.nets)
        units = {cell: [] for cell in cell_order}
        ends = [(end, net) for end, _, net in self.changed] + [((flop, "D"), self.new.cells[flop][1]["D"])
                                                                for flop in self.flops]
        for end, root in ends:
            # A clock gate's enable serves the registers behind the gate
            if end[0] in self.old_gates:
                end_unit = common_unit(unit_of(flop) for flop in self.old_gates[end[0]]).split(".")
            else:
                end_unit = unit_of(end[0])
            stack, seen = [root], set()
            while stack:
                net = stack.pop()
                if net in seen or net not in self.nets:
                    continue
                seen.add(net)
                cell = self.new.driver[net][0]
                if cell in self.flops:
                    continue
                units[cell].append([level for level in end_unit if level])
                master, pins = self.new.cells[cell]
                stack.extend(pins[pin] for pin in self.library.inputs(master))
        unit = {cell: common_unit(units[cell]) if unit_names else "" for cell in cell_order}
        for flop in self.flops:
            unit[flop] = ".".join(unit_of(flop)) if unit_names else ""

        def prefixed(owner, name):
            return f"{unit[owner]}.{name}" if unit[owner] else name

        for index, cell in enumerate(cell_order):
            self.cells[cell] = cell if cell in self.flops else prefixed(cell, f"{stem}_{index}")
        for index, net in enumerate(net_order):
            self.nets[net] = prefixed(self.new.driver[net][0], f"{stem}_net_{index}")

    def _old_match(self, net):
        leaf = self.new_signals.leaf(net)
        if leaf is not None and leaf[0] != "const":
            cell = leaf[1] if leaf[0] != "port" else None
            if leaf[0] == "port":
                return leaf[1] if leaf[1] in self.old.driver else None
            if cell in self.flops:
                return None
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

    def _repeated(self, net):
        source = self.old.driver.get(net)
        if source is None or source[0] == "port":
            return False
        return base_function(self.old.cells[source[0]][0]) in ("INV", "BUF")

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
            cell, pin = self.new.driver.get(net, (None, None))
            # An old inverter or buffer already drives its own loads, and a kept cell can't be resized for the
            # new ones, so the new cone gets its own copy from the signal before it
            if match is not None and self.own_repeaters and self._repeated(match) and cell in self.new.cells and \
                    base_function(self.new.cells[cell][0]) in ("INV", "BUF"):
                match = None
            if match is not None:
                self.reused[net] = match
                continue
            cell, pin = self.new.driver[net]
            master, pins = self.new.cells[cell]
            # Names are given once every cone is covered; the values keep the order found
            self.nets[net] = None
            if cell in self.flops:
                continue
            if self.library.kind(master) not in ("logic", "tie"):
                raise LayoutError(f"the new cone of {end} needs {cell} ({master}), which is no logic cell")
            self.cells.setdefault(cell, None)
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

    # EARLIER ECOS
    def earlier_cells(self, stems):
        """Cells of earlier ECOs in the layout, and those of them whose every load leads to a changed endpoint:
        only those may be swept. The others must keep their place and pins."""
        pattern = re.compile(r"^(?:u_[\w.]*\.)?(?:" + "|".join(re.escape(stem) for stem in stems) + r")_\d+$")
        changed = {end for end, _, _ in self.changed}
        outputs = set(self.base.outputs)
        kept, free = [], []
        for cell in sorted(self.base.cells):
            if not pattern.match(cell):
                continue
            master, pins = self.base.cells[cell]
            stack = [pins[pin] for pin in self.library.outputs(master) if pin in pins]
            seen, ends = set(), set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in outputs:
                    ends.add(("port", net))
                for load, pin in self.base.loads.get(net, []):
                    load_master, load_pins = self.base.cells[load]
                    if self.library.kind(load_master) in ("logic", "tie"):
                        stack.extend(load_pins[output] for output in self.library.outputs(load_master)
                                     if output in load_pins)
                    else:
                        ends.add((load, pin))
            (free if ends and ends <= changed else kept).append(cell)
        return kept, free

    def write(self, path, keep=()):
        with open(path, "w") as handle:
            for flop in self.flops:
                master, pins = self.new.cells[flop]
                handle.write(f"cell {tcl_word(flop)} {tcl_word(scan_twin(master))}\n")
                for pin, net in sorted(pins.items()):
                    if pin != "CLK":
                        handle.write(f"connect {tcl_word(flop)} {tcl_word(pin)} {self.reference(net)}\n")
            for cell in keep:
                handle.write(f"keep {tcl_word(cell)}\n")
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
        for flop in self.flops:
            master, pins = self.new.cells[flop]
            cells[flop] = (master, {pin: net_name(net) for pin, net in pins.items()})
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
def prove(patched_path, new_path, folder, gates_as_enables=False):
    """Counterexamples of eqcheck against the patched old netlist, none once it equals the new one. Where
    synthesis moved registers to other clock gates, a gate may stand for an enable."""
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
        if gates_as_enables:
            handle.write("clock_gates: as_enables\n")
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
    parser.add_argument("old", help="netlist of the database: synthesis, or the patched netlist of an earlier ECO")
    parser.add_argument("new", help="synthesised netlist of the patched RTL")
    parser.add_argument("-o", "--output", help="cone patch for the layout")
    parser.add_argument("--proof", help="folder of the equivalence run on the patched netlist")
    parser.add_argument("--database", help="instances and masters of the layout, one a line")
    parser.add_argument("--database-netlist", help="logical netlist of the layout")
    parser.add_argument("--new-register", action="append", default=[],
                        help="RTL name of a register that the patch adds (u_post_in.skid_hold_q[0])")
    parser.add_argument("--stem", default="eco_cone", help="name stem of the new cells and nets")
    parser.add_argument("--unit-names", action="store_true", help="prefix each new name with its unit")
    parser.add_argument("--own-repeaters", action="store_true",
                        help="copy an old inverter or buffer into the new cone instead of loading it further")
    parser.add_argument("--earlier", action="append", default=[],
                        help="name stem of an earlier ECO's cells, which are kept unless their cones change")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    try:
        library = load(arguments)
        old = Netlist(arguments.old, library)
        new = Netlist(arguments.new, library)
        if check_registers(old, new, library, arguments.new_register):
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
        flops = new_registers(old, new, library)
        witnesses = []
        patched = os.path.join(arguments.proof, "patched.v")
        os.makedirs(arguments.proof, exist_ok=True)
        for attempt in range(1, PROOF_ATTEMPTS + 1):
            old_signals = Signals(old, library, witnesses)
            new_signals = Signals(new, library, witnesses)
            base_signals = Signals(base, library, witnesses)
            if attempt == 1:
                count = check_layout(old, base, library, old_signals, base_signals)
                print(f"cones: the {count} endpoints of {arguments.old} have the values of the layout's own netlist")
            patch = Patch(old, new, library, old_signals, new_signals, database, base, base_signals,
                          arguments.stem, arguments.unit_names, flops, arguments.own_repeaters)
            if not patch.changed:
                raise LayoutError("no endpoint changes under the patched RTL, so there is nothing to lay out")
            print(f"cones: attempt {attempt}: {len(patch.changed)} endpoints changed, {len(patch.cells)} new cells"
                  + (f", {len(flops)} new flops" if flops else ""))
            if patch.regated:
                print(f"cones: {len(patch.regated)} registers whose next state is unchanged sit behind other clock "
                      f"gates in the new netlist, such as {patch.regated[:3]}; the layout keeps its own gates")
            patch.patched_netlist(patched)
            found = prove(patched, arguments.new, os.path.join(arguments.proof, f"attempt_{attempt}"),
                          bool(patch.regated))
            if not found:
                break
            witnesses += found
        else:
            raise LayoutError(f"the patched netlist still differs from the new one after {PROOF_ATTEMPTS} attempts")
        kept = []
        if arguments.earlier:
            kept, free = patch.earlier_cells(arguments.earlier)
            print(f"cones: {len(kept) + len(free)} cells of earlier ECOs, {len(free)} of them only in changed cones "
                  f"{free[:5]}; the other {len(kept)} are kept")
        patch.write(arguments.output, kept)
        for end, before, net in patch.changed:
            print(f"cones: changed endpoint {end[0]}/{end[1]}")
        for flop in flops:
            print(f"cones: new flop {flop} ({scan_twin(new.cells[flop][0])})")
        print(f"cones: {len(patch.changed)} endpoints changed, {len(patch.cells)} new cells, "
              f"{len(patch.reused)} old signals read; patch in {arguments.output}")
    except (LayoutError, OSError) as error:
        print(f"cones: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
