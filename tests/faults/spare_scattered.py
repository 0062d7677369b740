#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("spare_scattered")
lef, layout = def_edit.load(source, {"COMPONENTS"})
spare = layout.components[sorted(name for name in layout.components if name.startswith("spare_x0_y0_inv_"))[0]]
site_width = layout.rows[0]["site_width"]
x = spare.x + round(30.0 * layout.units) // site_width * site_width
text = def_edit.move_component(def_edit.read(source), spare.name, x, spare.y)
def_edit.write(target, text, f"spare {spare.name} moved 30 um east of its island")
