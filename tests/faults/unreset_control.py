#!/usr/bin/env python3
import re
import sys

import def_edit

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)(\s*)\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
REPEATERS = ("BUF", "INV", "HB")

# Arguments: [FINAL.v [OUTPUT.v [FLOP [SYNCHRONISER]]]]
source, target = def_edit.paths("unreset_control", default_input="build/netsim/tme/final.v", suffix=".v")
flop_name = sys.argv[3] if len(sys.argv) > 3 else "u_rsp.rsp_valid"
synchroniser = sys.argv[4] if len(sys.argv) > 4 else "u_sync_core_rst"
text = def_edit.read(source)

# NETLIST
instances = {}
drivers = {}
loads = {}
for match in INSTANCE.finditer(text):
    cell, name = match.group(2), match.group(3)
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(5))}
    instances[name] = (cell, pins, match)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


def find(prefix):
    names = [name for name in instances
             if name.lstrip("\\") == prefix or name.lstrip("\\").startswith(prefix + "$")]
    if len(names) != 1:
        raise SystemExit(f"{len(names)} flops named {prefix}")
    return names[0]


# RESET NETS
# Each net fed through buffers and inverters from the last synchroniser stage, with its value out of reset:
# the stage holds 1 then, so its QN carries 0
stage = find(f"{synchroniser}.stage2_q")
inactive = {instances[stage][1]["QN"]: 0}
queue = [instances[stage][1]["QN"]]
while queue:
    net = queue.pop()
    for name, pin in loads.get(net, ()):
        cell, pins, _ = instances[name]
        if not cell.startswith(REPEATERS) or "Y" not in pins:
            continue
        output = pins["Y"]
        if output not in inactive:
            inactive[output] = inactive[net] ^ cell.startswith("INV")
            queue.append(output)

# NEAREST RESET PIN IN THE FLOP'S INPUT CONE
# The gate nearest to D that reads the reset gets the pin's value out of reset, so the flop keeps its function
# and loses only its reset
flop = find(flop_name)
found = None
queue = [instances[flop][1]["D"]]
seen = set()
while queue and found is None:
    net = queue.pop(0)
    if net in seen or net not in drivers:
        continue
    seen.add(net)
    name, _ = drivers[net]
    cell, pins, _ = instances[name]
    if cell.startswith("SDF"):
        continue
    for pin, source_net in sorted(pins.items()):
        if pin in OUTPUTS:
            continue
        if source_net in inactive and not cell.startswith(REPEATERS):
            found = (name, pin, source_net)
            break
        queue.append(source_net)
if found is None:
    raise SystemExit(f"no gate in the input cone of {flop} reads the reset of {synchroniser}")

# TIE THAT PIN
name, pin, net = found
cell, pins, match = instances[name]
value = inactive[net]
connections = CONNECTION.sub(lambda item: f".{pin}(1'b{value})" if item.group(1) == pin else item.group(0),
                             match.group(5))
text = text[:match.start(5)] + connections + text[match.end(5):]
def_edit.write(target, text, f"reset of {flop} ineffective: pin {pin} of {name} ({cell}) tied to 1'b{value}, "
               f"was {net}")
