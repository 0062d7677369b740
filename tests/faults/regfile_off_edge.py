#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("regfile_off_edge")
lef, layout = def_edit.load(source, {"COMPONENTS"})
resume = [component for component in layout.components.values()
          if component.master == "fakeregfile_128x64" and "u_rs_" in def_edit.layout_reader.unescape(component.name)]
if len(resume) != 2:
    raise SystemExit(f"{len(resume)} resume macros in the DEF, 2 expected")

# Back to where the four-way layout had its column, 30 um west of the east edge
shift = 30 * layout.units
text = def_edit.read(source)
for component in resume:
    text = def_edit.move_component(text, component.name, component.x - shift, component.y)
def_edit.write(target, text, f"resume macros {[component.name for component in resume]} moved 30 um west")
