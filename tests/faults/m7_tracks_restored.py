#!/usr/bin/env python3
import re

import def_edit

source, target = def_edit.paths("m7_tracks_restored")
text = def_edit.read(source)
lines = [line for line in text.split("\n") if re.match(r"TRACKS X .* LAYER M7 ;", line)]
if not lines:
    raise SystemExit("no M7 TRACKS X in the DEF")
layout = def_edit.layout_reader.read_def(source, sections=set())
count = (layout.die[2] - layout.die[0] - 16 - 16) // 64 + 1
text = text.replace(lines[0], f"TRACKS X {layout.die[0] + 16} DO {count} STEP 64 LAYER M7 ;", 1)
for line in lines[1:]:
    text = text.replace(line + "\n", "", 1)
def_edit.write(target, text, f"M7 tracks restored to the full grid of {count}")
