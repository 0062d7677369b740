#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("macro_orientation")
lef, layout = def_edit.load(source, {"COMPONENTS"})
mirror = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
rams = sorted((component for component in layout.components.values() if component.master == "fakeram_256x128"),
              key=lambda component: component.x)
if not rams:
    raise SystemExit("no fakeram_256x128 in the DEF")
ram = rams[0]
text = def_edit.move_component(def_edit.read(source), ram.name, ram.x, ram.y, mirror[ram.orient])
def_edit.write(target, text, f"{ram.name} orientation {ram.orient} -> {mirror[ram.orient]}")
