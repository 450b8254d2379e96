#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--step", type=float, default=0.054, help="shift in x, in um (one placement site)")
    parser.add_argument("gds")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"moved_cell: no top cell {args.top} in {args.gds}")

    # The lowest, then leftmost, logic cell is moved, so that the same one
    # is chosen on every run of the same layout.
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")) or PHYSICAL.match(cell.name):
            continue
        key = (instance.trans.disp.y, instance.trans.disp.x, cell.name)
        if chosen is None or key < chosen[0]:
            chosen = (key, instance)
    if chosen is None:
        sys.exit(f"moved_cell: no standard cell placed in {args.top}")

    instance = chosen[1]
    before = instance.dcell_inst.trans.disp
    instance.transform(db.DTrans(args.step, 0.0))
    layout.write(args.out)
    print(f"moved_cell: {instance.cell.name} at ({before.x:.3f}, {before.y:.3f}) moved by {args.step} um in x, {args.out}")


if __name__ == "__main__":
    main()
