#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "L", "H", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)


def remove_ports(text, top, ports):
    header = re.compile(r"^(\s*module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S | re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"equiv_netlist: no module {top}")
    names = [name.strip() for name in match.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_netlist: {port} is no port of {top}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]
    body_start = match.start(2)
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        found = declaration.search(text, body_start)
        if not found:
            sys.exit(f"equiv_netlist: {port} is not declared as an output of {top}")
        wire = f"{found.group(1)}wire{found.group(3) or ''} {port};"
        text = text[:found.start()] + wire + text[found.end():]
    return text


def tie_open(text, rules):
    counts = {rule: 0 for rule in rules}

    def tie(match):
        cell, connections = match.group(2), match.group(4)
        tied = False
        for rule in rules:
            pattern, pin = rule.split(":")
            if not fnmatch.fnmatchcase(cell, pattern):
                continue
            empty = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(\s*\)", connections)
            if empty:
                connections = connections[:empty.start()] + f".{pin}(1'b0)" + connections[empty.end():]
            elif not re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", connections):
                connections = f".{pin}(1'b0),\n    " + connections.lstrip()
            else:
                continue
            counts[rule] += 1
            tied = True
        if not tied:
            return match.group(0)
        return f"{match.group(1)}{cell} {match.group(3).rstrip()} ({connections});"

    text = INSTANCE.sub(tie, text)
    for rule, count in counts.items():
        print(f"equiv_netlist: {count} open {rule} pins tied low")
    return text


def remove_instances(text, patterns):
    """Drop the instances that match a pattern, and tie low every pin that their outputs drove."""
    removed = 0
    driven = set()

    def drop(match):
        nonlocal removed
        name, connections = match.group(3).strip().lstrip("\\"), match.group(4)
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return match.group(0)
        for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if pin in OUTPUT_PINS and net:
                driven.add(net)
        removed += 1
        return ""

    text = INSTANCE.sub(drop, text)
    tied = 0

    def tie(match):
        nonlocal tied
        if match.group(2) not in driven:
            return match.group(0)
        tied += 1
        return f"{match.group(1)}(1'b0)"

    text = re.sub(r"(\.\s*\w+\s*)\(\s*([^()]*?)\s*\)", tie, text)
    print(f"equiv_netlist: {removed} instances like {' '.join(patterns)} removed, {tied} pins that they drove tied low")
    return text


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], help="output of the top that the reference lacks")
    parser.add_argument("--tie-open", action="append", default=[], help="CELL:PIN left open, tied low")
    parser.add_argument("--remove-instances", action="append", default=[],
                        help="instance name pattern; its outputs' loads are tied low")
    options = parser.parse_args(argv)
    with open(options.source) as handle:
        text = handle.read()
    if options.remove_port:
        text = remove_ports(text, options.top, options.remove_port)
    if options.remove_instances:
        text = remove_instances(text, options.remove_instances)
    if options.tie_open:
        text = tie_open(text, options.tie_open)
    with open(options.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
