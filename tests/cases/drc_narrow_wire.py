#!/usr/bin/env python3
"""Copy of a layout with one M2 wire narrower than the rule, drawn at a given
point of the top cell, for the rerouted-wire DRC to fail on."""
import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument('--top', required=True)
parser.add_argument('--at', required=True, help='x,y in um')
parser.add_argument('source')
parser.add_argument('target')
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.source)
top = layout.cell(args.top)
x, y = (float(value) for value in args.at.split(','))
top.shapes(layout.layer(20, 0)).insert(kdb.DBox(x, y, x + 1.0, y + 0.010))
layout.write(args.target)
print(f'drc_narrow_wire: a 0.010 um M2 wire at {x}, {y} in {args.target}')
