#!/usr/bin/env python3
import def_edit
import scan_chains

source, target = def_edit.paths("scan_sync_end")
lef, layout = def_edit.load(source)
_, chains = scan_chains.chains(lef, layout)
port, (clock, members) = next((port, chain) for port, chain in sorted(chains.items())
                              if chain[0] == "core_clk" and chain[1])
last = members[-1]
new = "u_sync_fault.stage1_q_reg"
text = def_edit.read(source)
count = text.count(f"( {last} ")
text = text.replace(f"- {last} ", f"- {new} ", 1).replace(f"( {last} ", f"( {new} ")
def_edit.write(target, text, f"{last}, last flop of the chain of {port}, renamed {new} ({count} connections)")
