#!/usr/bin/env python3
import re

import def_edit

source, target = def_edit.paths("frozen_moved_earlier_cell", default_input="build/eco_1_2/final.def")
lef, layout = def_edit.load(source, {"COMPONENTS"})

# A cell of release 1.1's cones, which the 1.2 ECO keeps where the 1.1 layout put it: one that the 1.2 fix
# stages sized and moved is an exception of [frozen], so its place is looked up in the 1.1 DEF
with open("build/eco/final.def") as handle:
    start = dict(re.findall(r"^\s*-\s+(eco_cone_\d+)\s+\S+.*?PLACED\s+(\(\s*-?\d+\s+-?\d+\s*\))", handle.read(), re.M))
site = min(row["site_width"] for row in layout.rows)
for component in sorted(layout.components.values(), key=lambda component: component.name):
    if not re.fullmatch(r"eco_cone_\d+", component.name) or component.status != "PLACED":
        continue
    if re.sub(r"\s+", " ", start.get(component.name, "")) != f"( {component.x} {component.y} )":
        continue
    text = def_edit.move_component(def_edit.read(source), component.name, component.x + site, component.y)
    def_edit.write(target, text, f"release 1.1 cell {component.name} ({component.master}) moved one site east")
    raise SystemExit(0)
raise SystemExit("no placed eco_cone_ cell of release 1.1 found")
