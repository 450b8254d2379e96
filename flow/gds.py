#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--empty", default="", help="pattern of cells that may stay empty (abstract macros)")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    # LAYER MAP AND VIEWS
    # The technology file's LEF paths count from the DEF's folder, so they are
    # replaced by full ones; otherwise the vias would be lost with a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CHECKS
    # Every placed cell must have its layout, but for the SRAMs, whose kit
    # ships none and which sign-off takes as black boxes.
    allowed = re.compile(args.empty) if args.empty else None
    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.add(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {', '.join(sorted(empty)[:10])}")
    # The cells hold no cut above V1, so V2 to V7 are the router's.
    vias = 0
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer in (25, 35, 45, 55, 65, 75):
            vias += sum(1 for _ in top.begin_shapes_rec(layer).each())
    if vias == 0:
        sys.exit("gds: the layout holds no vias above V1")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds: {args.out}, {top.child_cells()} cell masters, {vias} cuts on V2 to V7")


if __name__ == "__main__":
    main()
