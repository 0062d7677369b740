#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("macro_keepout")
lef, layout = def_edit.load(source, {"COMPONENTS"})
ram = sorted((component for component in layout.components.values() if component.master == "fakeram_256x128"),
             key=lambda component: component.name)[0]
box = layout.component_box(ram, lef)
cell = sorted(name for name, component in layout.components.items()
              if component.status == "PLACED" and lef.macro(component.master).kind == "cell")[0]
row = layout.rows[0]
height = round(lef.sites[row["site"]][1] * layout.units)
x = box[0] + (box[2] - box[0]) // 2 // row["site_width"] * row["site_width"]
y = row["y"] + ((box[1] + box[3]) // 2 - row["y"]) // height * height
text = def_edit.move_component(def_edit.read(source), cell, x, y)
def_edit.write(target, text, f"{cell} moved onto {ram.name}")
