#!/usr/bin/env python3
import sys

import def_edit
from check_clock_trunks import trunk_nets
from layout_reader import Connectivity

source, target = def_edit.paths("clock_trunk_low", default_input="build/tme/final.def")
clocks = sys.argv[3:] or ["core_clk", "fab_clk"]
upper_tree = "--upper-tree" in clocks
clocks = [clock for clock in clocks if clock != "--upper-tree"]
lef, layout = def_edit.load(source)
connectivity = Connectivity(lef, layout)
best = None
for clock in clocks:
    if clock not in layout.pins:
        continue
    for name in trunk_nets(connectivity, layout, clock, upper_tree=upper_tree)[0]:
        for layer, x0, y0, x1, y1, _, _, _ in layout.nets[name].wires:
            length = abs(x1 - x0) + abs(y1 - y0)
            if layer in ("M6", "M7") and (best is None or length > best[0]):
                best = (length, name, x0, y0, x1, y1)
if best is None:
    raise SystemExit("no M6 or M7 wire on a clock trunk (is the DEF routed?)")
length, name, x0, y0, x1, y1 = best
text = def_edit.add_routing(def_edit.read(source), name, f"M4 ( {x0} {y0} ) ( {x1} {y1} )")
def_edit.write(target, text, f"trunk net {name}: {length / layout.units:.3f} um of M6/M7 wire copied onto M4")
