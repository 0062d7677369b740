#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("m8_wire")
lef, layout = def_edit.load(source, {"NETS"})
net = sorted(name for name, net in layout.nets.items() if len(net.connections) >= 2)[0]
y = layout.die[1] + 116 + 80 * ((layout.die[3] - layout.die[1]) // 160)
x0 = layout.die[0] + 20 * layout.units
text = def_edit.add_routing(def_edit.read(source), net, f"M8 ( {x0} {y} ) ( {x0 + 10 * layout.units} {y} )")
def_edit.write(target, text, f"net {net}: M8 wire")
