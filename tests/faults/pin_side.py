#!/usr/bin/env python3
import re

import def_edit

source, target = def_edit.paths("pin_side")
layout = def_edit.layout_reader.read_def(source, sections={"PINS"})
name = "hdr_valid" if "hdr_valid" in layout.pins else sorted(pin for pin in layout.pins if pin.startswith("hdr_"))[0]
pin = layout.pins[name]
port = pin.ports[0]
text = def_edit.read(source)
pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET[^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)")
match = pattern.search(text)
if not match:
    raise SystemExit(f"pin {name} placement not found")
# mirrored onto the east edge, at the same height
x = layout.die[2] - (port["x"] - layout.die[0])
text = text[:match.start()] + f"{match.group(1)}{x} {port['y']}{match.group(4)}{match.group(5)}" + text[match.end():]
def_edit.write(target, text, f"pin {name} moved to the east edge")
