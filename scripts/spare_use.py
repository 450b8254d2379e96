#!/usr/bin/env python3
"""Table of the spares that a respin uses: each spare's function group, cell,
place, and the farthest cell outside the spares on its nets (scan neighbours included), read from the
rewiring file and the respin's DEF."""
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('rewire')
parser.add_argument('def_file')
parser.add_argument('--out', required=True)
args = parser.parse_args()

# Spares of the rewiring file, under the heading that names their function
group = None
spares = {}
for line in open(args.rewire):
    heading = re.match(r'# ([A-Z][A-Z0-9 ]+):', line)
    if heading:
        group = heading.group(1).lower()
    used = re.match(r'spare (\S+) ', line)
    if used:
        spares[used.group(1)] = group
if not spares:
    sys.exit(f'spare_use: {args.rewire} names no spare')

# Places of all cells, and the nets of the spares
places = {}
nets = {}
section = None
net_name = None
with open(args.def_file) as stream:
    for line in stream:
        if line.startswith(('COMPONENTS', 'NETS', 'SPECIALNETS')):
            section = line.split()[0]
            continue
        if line.startswith('END '):
            section = None
            continue
        if section == 'COMPONENTS':
            match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if match:
                places[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif section == 'NETS':
            start = re.match(r'\s*- (\S+)', line)
            if start:
                net_name = start.group(1)
                nets[net_name] = []
            if net_name is not None:
                nets[net_name] += [name.replace('\\', '') for name, pin in re.findall(r'\( (\S+) (\S+) \)', line)
                                   if name != 'PIN']
                if line.rstrip().endswith(';'):
                    net_name = None

missing = [name for name in spares if name not in places]
if missing:
    sys.exit(f'spare_use: not in the DEF: {missing}')
members = {}
for net, cells in nets.items():
    for cell in cells:
        if cell in spares:
            members.setdefault(cell, set()).update(c for c in cells if not c.startswith('spare_'))

with open(args.out, 'w') as out:
    out.write('# written by scripts/spare_use.py from the rewiring file and the respin DEF\n')
    out.write('function,spare,cell,x_um,y_um,farthest_um,farthest_cell\n')
    for name, function in spares.items():
        master, x, y = places[name]
        farthest, far_cell = 0.0, ''
        for cell in members.get(name, ()):
            if cell in places:
                distance = math.hypot(places[cell][1] - x, places[cell][2] - y) / 1000
                if distance > farthest:
                    farthest, far_cell = distance, cell
        out.write(f'{function},{name},{master},{x / 1000:.3f},{y / 1000:.3f},{farthest:.1f},{far_cell}\n')
print(f'spare_use: {len(spares)} spares in {args.out}')
