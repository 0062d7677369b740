#!/usr/bin/env python3
import re

import def_edit

source, target = def_edit.paths("slvt_netlist", default_input="build/tme/1_synth.v", suffix=".v")
text = def_edit.read(source)
text, count = re.subn(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text)
if count == 0:
    raise SystemExit("no RVT cell in the netlist")
def_edit.write(target, text, f"{count} RVT cells renamed to SLVT")
