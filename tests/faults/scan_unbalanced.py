#!/usr/bin/env python3
import def_edit
import scan_chains

source, target = def_edit.paths("scan_unbalanced")
lef, layout = def_edit.load(source)
connectivity, chains = scan_chains.chains(lef, layout)
core = [(len(members), port, members) for port, (clock, members) in chains.items() if clock == "core_clk"]
if len(core) < 2:
    raise SystemExit("fewer than two core_clk chains")
_, short_port, short = min(core)
_, long_port, long = max(core)

text = def_edit.read(source)
for index in range(1, len(short) - 1):
    before, moved, after = short[index - 1], short[index], short[index + 1]
    into = scan_chains.direct(connectivity, before, moved)
    out = scan_chains.direct(connectivity, moved, after)
    if into and out:
        break
else:
    raise SystemExit("no flop with direct scan links in the shortest chain")
for index in range(len(long) - 1):
    host, follower = long[index], long[index + 1]
    host_net = scan_chains.direct(connectivity, host, follower)
    if host_net:
        break
else:
    raise SystemExit("no direct scan link in the longest chain")

# bypass the moved flop in its own chain, then insert it between host and follower
text = def_edit.replace_in_net(text, into, f"( {moved} SI )", f"( {after} SI )")
text = def_edit.replace_in_net(text, out, f"( {after} SI )", f"( {follower} SI )")
text = def_edit.replace_in_net(text, host_net, f"( {follower} SI )", f"( {moved} SI )")
def_edit.write(target, text, f"{moved} moved from the chain of {short_port} ({len(short)} flops) "
                             f"to the chain of {long_port} ({len(long)} flops)")
