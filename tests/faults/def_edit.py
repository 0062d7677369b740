import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import layout_reader  # noqa: E402

PLACED_DEF = os.path.join("build", "tme", "6_place.def")
OUTPUT_DIR = os.path.join("build", "faults")


def paths(name, default_input=PLACED_DEF, suffix=".def"):
    """Input and output paths from the command line: [INPUT [OUTPUT]]."""
    source = sys.argv[1] if len(sys.argv) > 1 else default_input
    target = sys.argv[2] if len(sys.argv) > 2 else os.path.join(OUTPUT_DIR, name + suffix)
    if not os.path.isfile(source):
        sys.exit(f"{source} does not exist")
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    return source, target


class Arguments:
    lef = []


def load(source, sections=None):
    """LEF and parsed DEF of the source."""
    return layout_reader.load(source, Arguments(), sections)


def read(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def write(path, text, note):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"deliberate fault: {note}")
    print(f"wrote {path}")


def move_component(text, name, x, y, orient=None):
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+[^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)")
    match = pattern.search(text)
    if not match:
        sys.exit(f"component {name} not found")
    new_orient = orient or match.group(5)
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}{new_orient}" + text[match.end():]


def net_statement(text, name, section="NETS"):
    """(start, end) of a net's statement in the section, end just after its ';'."""
    begin = text.index(f"\n{section} ")
    finish = text.index(f"\nEND {section}", begin)
    match = re.compile(r"\n\s*- " + re.escape(name) + r"[ \n]").search(text, begin, finish)
    if not match:
        sys.exit(f"net {name} not found in {section}")
    end = text.index(";", match.end())
    return match.start(), end + 1


def add_routing(text, name, routing, section="NETS"):
    """Append a routing statement to a net: a new + ROUTED or a NEW part."""
    start, end = net_statement(text, name, section)
    statement = text[start:end - 1].rstrip()
    if "+ ROUTED" in statement or "+ FIXED" in statement:
        addition = f"\n      NEW {routing}"
    else:
        addition = f"\n      + ROUTED {routing}"
    return text[:start] + statement + addition + " ;" + text[end:]


def replace_in_net(text, name, old, new, section="NETS"):
    start, end = net_statement(text, name, section)
    statement = text[start:end]
    if old not in statement:
        sys.exit(f"'{old}' not in net {name}")
    return text[:start] + statement.replace(old, new, 1) + text[end:]
