import def_edit  # noqa: F401  (puts scripts/ on the path)
from check_floorplan import clock_root, next_in_chain
from layout_reader import Connectivity


def chains(lef, layout):
    """{port: (clock, [flops])} for every scan_in port."""
    connectivity = Connectivity(lef, layout)
    cache = {}
    result = {}
    for port in sorted(name for name in layout.pins if name.startswith("scan_in")):
        members = []
        net = layout.pins[port].net
        while True:
            found = next_in_chain(connectivity, net, "SI")
            if len(found) != 1 or found[0][0] == "PIN":
                break
            members.append(found[0][0])
            net = connectivity.pin_net.get((found[0][0], "QN"))
        clock = clock_root(connectivity, members[0], "CLK", cache) if members else None
        result[port] = (clock, members)
    return connectivity, result


def direct(connectivity, driver, sink):
    """Net from driver's QN straight to sink's SI, or None."""
    net = connectivity.pin_net.get((driver, "QN"))
    if net is not None and (sink, "SI") in connectivity.net_pins.get(net, ()):
        return net
    return None
