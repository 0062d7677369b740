#!/usr/bin/env python3
import def_edit
import scan_chains

source, target = def_edit.paths("scan_chain_cut", default_input="build/eco/final.def")
lef, layout = def_edit.load(source, {"COMPONENTS", "PINS", "NETS"})
connectivity, chains = scan_chains.chains(lef, layout)
port, (clock, members) = next((port, chain) for port, chain in sorted(chains.items()) if len(chain[1]) > 2)

# The middle flop of the first chain loses its scan input, so the flop before it reaches no SI
flop = members[len(members) // 2]
net = connectivity.pin_net[(flop, "SI")]
text = def_edit.replace_in_net(def_edit.read(source), net, f"( {flop} SI )", "")
def_edit.write(target, text, f"scan input of {flop}, flop {len(members) // 2 + 1} of {len(members)} on the chain of "
                             f"{port}, cut from net {net}")
