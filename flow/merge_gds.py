#!/usr/bin/env python3
# ----------------------------------------------------------------
# merge_gds.py  Routed DEF merged with the cells' GDS
# ----------------------------------------------------------------
"""Usage: merge_gds.py --def FINAL.def --lyt TECH.lyt --lef LEF... --gds GDS...
                     [--allow-empty REGEX] --out FINAL.gds

Reads the routed DEF through KLayout's LEF/DEF reader with the layer map of
the kit's technology file, replaces every cell's abstract by its layout
from the GDS files, and writes one GDS. A cell without a layout is an error
unless its name matches --allow-empty.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default=None)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given absolute, since the technology file's own count
    # from the DEF's folder and would drop the vias with a warning only
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell abstracts give way to the layouts, vias stay as the DEF drew them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # The kits' files bring every cell of the library: drop those not used
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
    refused = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        print("merge_gds.py: %s has no layout%s" % (name, "" if name in refused else ", allowed"))
    if refused:
        sys.exit("merge_gds.py: %d cells without a layout" % len(refused))
    if len(layout.top_cells()) != 1:
        sys.exit("merge_gds.py: %d top cells after the merge" % len(layout.top_cells()))

    layout.write(args.out)
    print("merge_gds.py: wrote %s, top cell %s, %d cells without a layout" % (args.out, top.name, len(empty)))


if __name__ == "__main__":
    main()
