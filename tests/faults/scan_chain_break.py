#!/usr/bin/env python3
import re

import def_edit

source, target = def_edit.paths("scan_chain_break", default_input="build/netsim/tme/final.v", suffix=".v")
text = def_edit.read(source)

# The first scan flop by name, so that every build breaks the same chain
pins = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
flops = sorted((match.group(1), match.start(2), match.end(2)) for match in pins.finditer(text))
if not flops:
    raise SystemExit("no scan flop in the netlist")
name, start, end = flops[0]
connections, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
if count != 1:
    raise SystemExit(f"{name} has {count} SI connections")
text = text[:start] + connections + text[end:]
def_edit.write(target, text, f"scan input of {name} left open")
