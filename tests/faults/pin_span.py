#!/usr/bin/env python3
import re

import def_edit

source, target = def_edit.paths("pin_span")
lef, layout = def_edit.load(source, {"COMPONENTS", "PINS"})
east_way = max((component for component in layout.components.values() if "ux_way" in component.name),
               key=lambda component: component.x)
name = "post_valid"
pin = layout.pins[name]
port = pin.ports[0]
text = def_edit.read(source)
pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET[^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)")
match = pattern.search(text)
if not match:
    raise SystemExit(f"pin {name} placement not found")

# Over the middle of the east unexpected way, on the same M5 track phase
x = east_way.x + (layout.component_box(east_way, lef)[2] - east_way.x) // 2 // 48 * 48 + port["x"] % 48
text = text[:match.start()] + f"{match.group(1)}{x} {port['y']}{match.group(4)}{match.group(5)}" + text[match.end():]
def_edit.write(target, text, f"pin {name} moved over {east_way.name}, out of channel C")
