#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

TOP = "tme"
FLAVOURS = ("R", "L")
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile)_.*")


def kit_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef = os.path.join(platform, "lef")
    lefs = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
    lefs += [os.path.join(lef, f"{macro}.lef") for macro in MACROS]
    gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in FLAVOURS]
    return os.path.join(platform, "KLayout", "asap7.lyt"), lefs, gds


def main(def_file, gds_file):
    technology_file, lefs, cell_gds = kit_files()
    for path in [technology_file, def_file] + lefs + cell_gds:
        if not os.path.exists(path):
            sys.exit(f"gds: {path} does not exist")

    # DEF WITH ABSOLUTE LEF PATHS
    # The technology file's own LEF path counts from the DEF's folder; streamed from elsewhere, vias go missing
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds: no cell {TOP} in {def_file}")

    # CELL LAYOUTS
    # Cells from the LEF are emptied and filled from the kit's GDS; vias stay as the DEF made them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    # TOP TREE ONLY
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(TOP).copy_tree(top)
    errors = []
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != TOP and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    if errors:
        sys.exit("gds: " + "; ".join(errors[:10]) + (f" and {len(errors) - 10} more" if len(errors) > 10 else ""))
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    print(f"gds: {result.cells()} cells, macros without layout: {' '.join(empty) or 'none'}")
    result.write(gds_file)
    print(f"gds: wrote {gds_file}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: 11_gds.py FINAL_DEF OUT_GDS")
    main(sys.argv[1], sys.argv[2])
