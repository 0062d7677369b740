#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("macro_pin_offtrack")
lef, layout = def_edit.load(source, {"COMPONENTS"})
regfiles = sorted((component for component in layout.components.values()
                   if component.master == "fakeregfile_128x64"), key=lambda component: component.name)
if not regfiles:
    raise SystemExit("no fakeregfile_128x64 in the DEF")
regfile = regfiles[0]

# Half an M5 pitch moves every pin's centre at least 18 nm from the nearest track
shift = round(0.024 * layout.units)
text = def_edit.move_component(def_edit.read(source), regfile.name, regfile.x + shift, regfile.y)
def_edit.write(target, text, f"{regfile.name} moved 24 nm east, off the M5 tracks")
