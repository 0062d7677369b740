#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("lone_way_orientation")
lef, layout = def_edit.load(source, {"COMPONENTS"})
ways = sorted((component for component in layout.components.values()
               if component.master == "fakeram_256x128" and "pt_way" in component.name),
              key=lambda component: component.x)
if len(ways) % 2 == 0:
    raise SystemExit(f"{len(ways)} posted ways: none stands alone")
way = ways[-1]
mirror = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
text = def_edit.move_component(def_edit.read(source), way.name, way.x, way.y, mirror[way.orient])
def_edit.write(target, text, f"lone posted way {way.name} orientation {way.orient} -> {mirror[way.orient]}")
