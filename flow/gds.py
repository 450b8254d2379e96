#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


# GDS layers of the metals and cuts.
METALS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}
CUTS = {"V1": 21} | {f"V{n}": 10 * n + 5 for n in range(2, 9)}


def read_notch(path):
    """Lower-left corner in um of the hard placement blockage that reaches the
    die's upper-right corner, if the DEF has one."""
    units, die, corner = 1000, None, None
    with open(path) as design:
        for line in design:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match.group(1))
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = (int(match.group(3)), int(match.group(4)))
            elif match := re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                if die and (int(match.group(3)), int(match.group(4))) == die:
                    corner = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif line.startswith("END BLOCKAGES"):
                break
    return corner


def check_notch(layout, top, notch_x, notch_y):
    """Nothing may lie in the notch but what its obstructions let in: rails and
    pin stubs 0.144 um deep on M1, V1, M2 and M4 at the upright edge and on M1,
    V1, M2 and M5 at the lower one. An M2 shape in the lower strip must be a stub, not a wire
    along it."""
    dbu = layout.dbu
    die = top.bbox()
    margin = round(0.144 / dbu)
    x0, y0 = round(notch_x / dbu), round(notch_y / dbu)
    faults = []
    for name, number in list(METALS.items()) + list(CUTS.items()):
        left = x0 + (margin if name in ("M1", "V1", "M2", "M4") else 0)
        bottom = y0 + (margin if name in ("M1", "V1", "M2", "M5") else 0)
        forbidden = db.Region(db.Box(left, bottom, die.right, die.top))
        for datatype in (0, 251):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = db.Region(top.begin_shapes_rec(index))
            inside = shapes & forbidden
            if not inside.is_empty():
                faults.append(f"{name}: {inside.count()} shapes, first at {inside.bbox().to_dtype(dbu)}")
            if name == "M2":
                strip = db.Region(db.Box(x0, y0 + round(0.02 / dbu), die.right, y0 + margin))
                along = [shape for shape in (shapes & strip).each() if shape.bbox().width() > round(1.0 / dbu)]
                if along:
                    faults.append(f"M2: {len(along)} wires along the notch's lower edge")
    if faults:
        sys.exit("gds: metal in the notch: " + "; ".join(faults))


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
    config.produce_placement_blockages = False
    config.produce_regions = False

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

    notch = read_notch(args.def_file)
    if notch:
        check_notch(layout, top, *notch)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No write date in the library and structure headers, so that the same
    # layout gives the same bytes and the manifest's checksum can be rebuilt.
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, {top.child_cells()} cell masters, {vias} cuts on V2 to V7")


if __name__ == "__main__":
    main()
