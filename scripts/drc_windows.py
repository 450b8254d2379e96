#!/usr/bin/env python3
"""Which of a layout's rerouted wires lie in the windows that sign-off's DRC
checked. Reads the window layouts that one or more drc runs left, the DEF and
the list of rerouted nets, and prints each 10 um tile that holds a rerouted
wire with the runs whose windows hold its centre. Exit 1 if a tile was checked by none."""
import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--nets', required=True, help='file with one rerouted net a line')
parser.add_argument('--tile', type=float, default=10.0)
parser.add_argument('--out', required=True)
parser.add_argument('runs', nargs='+', help='drc folders of sign-off runs')
args = parser.parse_args()


def stop(message):
    print(f'drc_windows: {message}')
    sys.exit(2)


# Checked windows of each run, as boxes in um
windows = {}
for run in args.runs:
    files = sorted(glob.glob(os.path.join(run, 'window*.gds')))
    if not files:
        stop(f'no window layouts in {run}')
    boxes = []
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            stop(f'{path} has {len(tops)} top cells')
        # Shapes near a window are written whole, and the supply stripes
        # cross the die, so the window is taken as the box that the via
        # layers V1 to V5 share, less half a micron. A window over a macro
        # may hold none, and is then left out with a note.
        box = None
        for number in (21, 25, 35, 45, 55):
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            region = kdb.Region(tops[0].begin_shapes_rec(index))
            if region.is_empty():
                continue
            layer_box = region.bbox().to_dtype(layout.dbu)
            box = layer_box if box is None else box & layer_box
        if box is None or box.empty():
            print(f'drc_windows: {path} holds no vias on V1 to V5 and is left out')
            continue
        boxes.append(box.enlarged(-0.5, -0.5))
    windows[run] = boxes

# Points of the rerouted nets' wires, in um
names = set(open(args.nets).read().split())
if not names:
    stop(f'{args.nets} names no net')
points = {}
units = None
section = None
current = None
last = (None, None)
with open(args.def_file) as stream:
    for line in stream:
        if units is None:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = int(match.group(1))
        if line.startswith('NETS'):
            section = 'NETS'
            continue
        if line.startswith('END NETS'):
            break
        if section != 'NETS':
            continue
        start = re.match(r'\s*- (\S+)', line)
        if start:
            current = start.group(1).replace('\\', '') if start.group(1).replace('\\', '') in names else None
        if start:
            last = (None, None)
        wiring = re.search(r'(\+ ROUTED|\+ FIXED|^\s*NEW) ', line)
        if current and wiring:
            for x, y in re.findall(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', line[wiring.end():]):
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                last = (x, y)
                points.setdefault(current, []).append((x / units, y / units))
unrouted = sorted(names - set(points))

# Tiles that hold a rerouted wire, and the runs whose windows cover them
tiles = {}
for net, coordinates in points.items():
    for x, y in coordinates:
        tiles.setdefault((int(x // args.tile), int(y // args.tile)), set()).add(net)
missed = 0
with open(args.out, 'w') as out:
    out.write('# written by scripts/drc_windows.py\n')
    out.write('tile_x_um,tile_y_um,nets,checked_by\n')
    for (tx, ty), nets in sorted(tiles.items()):
        centre = kdb.DPoint((tx + 0.5) * args.tile, (ty + 0.5) * args.tile)
        runs = [os.path.basename(os.path.dirname(run.rstrip('/'))) for run, boxes in windows.items()
                if any(box.contains(centre) for box in boxes)]
        if not runs:
            missed += 1
        out.write(f'{tx * args.tile:.0f},{ty * args.tile:.0f},{len(nets)},{" ".join(runs) or "none"}\n')
print(f'drc_windows: {len(tiles)} tiles hold rerouted wires of {len(points)} nets; '
      f'{len(tiles) - missed} checked, {missed} not; nets without wires: {len(unrouted)}')
sys.exit(1 if missed else 0)
