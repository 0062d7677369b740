#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_reader import VT_PATTERN, LayoutError, cell_kind, figure, read_def, run_check  # noqa: E402

SLVT_LIMIT_PCT = 35.0

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic",
            "supply0", "supply1", "tri", "parameter", "localparam", "always", "initial", "function",
            "task", "begin", "end", "if", "else", "case", "defparam", "specify", "generate"}


def masters_of_verilog(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    if "module" not in text:
        raise LayoutError(f"{path}: no module in the netlist")
    masters = []
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] in KEYWORDS:
            continue
        if "(" not in statement:
            continue
        master = words[0]
        if re.fullmatch(r"[A-Za-z_][\w$]*", master):
            masters.append(master)
    return masters


def masters_of_def(path):
    layout = read_def(path, sections={"COMPONENTS"})
    if not layout.components:
        raise LayoutError(f"{path}: no COMPONENTS")
    return [component.master for component in layout.components.values()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF (.def) or Verilog netlist (.v, .sv, .v.gz)")
    parser.add_argument("--max-slvt", type=float, default=SLVT_LIMIT_PCT,
                        help="largest SLVT share in percent (default %(default)s)")
    arguments = parser.parse_args()

    path = arguments.design
    if not os.path.isfile(path):
        raise LayoutError(f"{path} does not exist")
    if path.endswith(".def") or path.endswith(".def.gz"):
        masters = masters_of_def(path)
    else:
        masters = masters_of_verilog(path)

    flavours = {"SL": 0, "L": 0, "R": 0}
    other = 0
    physical = 0
    for master in masters:
        match = VT_PATTERN.search(master)
        if not match:
            other += 1
            continue
        if cell_kind(master) != "cell":
            physical += 1
            continue
        flavours[match.group(1)] += 1

    total = sum(flavours.values())
    figure("cells_counted", total)
    figure("cells_slvt", flavours["SL"])
    figure("cells_lvt", flavours["L"])
    figure("cells_rvt", flavours["R"])
    figure("cells_physical_only", physical)
    figure("instances_without_flavour", other)
    if total == 0:
        print(f"FAIL no ASAP7 standard cells found in {path}")
        print("FAIL check_slvt", path)
        return True
    share = 100.0 * flavours["SL"] / total
    figure("slvt_pct", share)
    figure("lvt_pct", 100.0 * flavours["L"] / total)
    figure("rvt_pct", 100.0 * flavours["R"] / total)
    failed = share > arguments.max_slvt
    if failed:
        print(f"FAIL SLVT share {share:.2f}% above {arguments.max_slvt}%")
    print("FAIL" if failed else "PASS", "check_slvt", path)
    return failed


if __name__ == "__main__":
    run_check(main)
