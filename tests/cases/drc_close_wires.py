#!/usr/bin/env python3
"""Copy of a layout with two short M3 pieces drawn 0.010 um apart, a third of
the rule, at a given point of the top cell, for the rerouted-wire DRC to fail
on."""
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
metal3 = layout.layer(30, 0)
top.shapes(metal3).insert(kdb.DBox(x, y, x + 0.020, y + 0.020))
top.shapes(metal3).insert(kdb.DBox(x + 0.030, y, x + 0.050, y + 0.020))
layout.write(args.target)
print(f'drc_close_wires: two M3 pieces 0.010 um apart at {x}, {y} in {args.target}')
