#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def layer_pair(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clear", type=layer_pair, action="append", default=[], help="layer to empty in every cell")
    parser.add_argument("--add", type=layer_pair, action="append", default=[], help="layer to draw one box on in the top cell")
    parser.add_argument("gds")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"broken_gds: no top cell {args.top} in {args.gds}")

    for layer in args.clear:
        index = layout.find_layer(*layer)
        if index is None:
            sys.exit(f"broken_gds: {args.gds} has no layer {layer[0]}/{layer[1]}")
        layout.clear_layer(index)
    for layer in args.add:
        top.shapes(layout.layer(*layer)).insert(db.DBox(1.0, 1.0, 2.0, 2.0))

    layout.write(args.out)
    print(f"broken_gds: {args.out}")


if __name__ == "__main__":
    main()
