#!/usr/bin/env python3
import def_edit

source, target = def_edit.paths("spare_missing")
lef, layout = def_edit.load(source, {"COMPONENTS"})
spare = sorted(name for name in layout.components if name.startswith("spare_") and "_nand2_" in name)[0]
new = "fault_lost_nand2"
text = def_edit.read(source)
count = text.count(f"( {spare} ")
text = text.replace(f"- {spare} ", f"- {new} ", 1).replace(f"( {spare} ", f"( {new} ")
def_edit.write(target, text, f"spare {spare} renamed {new}, as if a repair had taken it ({count} connections)")
