#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("frozen_moved_cell", default_input="build/eco/final.def")
lef, layout = def_edit.load(source, {"COMPONENTS"})

site = min(row["site_width"] for row in layout.rows)
for component in layout.components.values():
    macro = lef.macro(component.master)
    if macro.kind in ("fill", "decap", "block") or component.status != "PLACED" or component.name.startswith("eco_"):
        continue
    text = def_edit.move_component(def_edit.read(source), component.name, component.x + site, component.y)
    def_edit.write(target, text, f"start cell {component.name} ({component.master}) moved one site east")
    raise SystemExit(0)
raise SystemExit("no placed start cell found")
