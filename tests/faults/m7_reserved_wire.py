#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("m7_reserved_wire")
lef, layout = def_edit.load(source, {"COMPONENTS", "PINS", "NETS"})

# the reserved phase is the one the DEF's M7 tracks leave out
base = layout.die[0] + 16
pitch = 64
present = set()
for track in layout.tracks:
    if track["axis"] == "X" and "M7" in track["layers"]:
        present.update((track["start"] + index * track["step"] - base) // pitch for index in range(track["count"]))
reserved = next(index for index in range(3, 400) if index not in present)
x = base + reserved * pitch
y0 = layout.die[1] + (layout.die[3] - layout.die[1]) // 3
y1 = y0 + 20 * layout.units
net = sorted(name for name, net in layout.nets.items() if len(net.connections) >= 2)[0]
text = def_edit.add_routing(def_edit.read(source), net, f"M7 ( {x} {y0} ) ( {x} {y1} )")
def_edit.write(target, text, f"net {net}: M7 wire on reserved track x={x / layout.units:.3f} um")
