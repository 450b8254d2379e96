#!/usr/bin/env python3
"""The kit's DRC deck on every 10 um tile that holds a wire the respin routed
again, run on the same tile of both layouts. The deck marks many rules on any
routed layout of this kit, A's too. A tile fails when B has a marker of a rule
that A breaks in none of the tiles; where B has more markers than A of a rule
that A also breaks, the rule is listed for reading. Exit 1 if a tile fails, 2
if the check cannot run. Clips and reports newer than their inputs are kept."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument('--tiles', required=True, help="tile table of scripts/drc_windows.py")
parser.add_argument('--deck', required=True)
parser.add_argument('--top', required=True)
parser.add_argument('--work', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--jobs', type=int, default=2)
parser.add_argument('--tile', type=float, default=10.0)
parser.add_argument('--margin', type=float, default=2.0)
parser.add_argument('gds_a')
parser.add_argument('gds_b')
args = parser.parse_args()


def stop(message):
    print(f'respin_drc: {message}')
    sys.exit(2)


tiles = []
for line in open(args.tiles):
    match = re.match(r'(-?\d+),(-?\d+),\d+,', line)
    if match:
        tiles.append((float(match.group(1)), float(match.group(2))))
if not tiles:
    stop(f'{args.tiles} holds no tile')
os.makedirs(args.work, exist_ok=True)

# CLIPS
# Each tile is cut flat from both layouts with a margin, so that no cut edge
# lies inside the tile.
clips = []
for side, path in (('a', args.gds_a), ('b', args.gds_b)):
    names = [os.path.join(args.work, f'{side}_{x:.0f}_{y:.0f}.gds') for x, y in tiles]
    if all(os.path.exists(name) and os.path.getmtime(name) > os.path.getmtime(path) for name in names):
        clips += [(side, x, y, name) for (x, y), name in zip(tiles, names)]
        continue
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f'cannot read {path}: {error}')
    top = layout.cell(args.top)
    if top is None:
        stop(f'{path} has no cell {args.top}')
    for x, y in tiles:
        box = kdb.DBox(x - args.margin, y - args.margin, x + args.tile + args.margin, y + args.tile + args.margin)
        clip = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
        layout.cell(clip).flatten(True)
        name = f'{side}_{x:.0f}_{y:.0f}'
        options = kdb.SaveLayoutOptions()
        options.select_cell(clip)
        clip_path = os.path.join(args.work, f'{name}.gds')
        layout.write(clip_path, options)
        clips.append((side, x, y, clip_path))
    del layout


# DECK
def run_deck(clip):
    side, x, y, path = clip
    path = os.path.abspath(path)
    report = path.replace('.gds', '.lyrdb')
    fresh = os.path.exists(report) and os.path.getmtime(report) > os.path.getmtime(path)
    result = subprocess.CompletedProcess([], 0) if fresh else subprocess.run(['klayout', '-b', '-r', args.deck, '-rd', f'in_gds={path}', '-rd', f'report_file={report}'],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(report):
        return clip, None
    counts = {}
    tile = kdb.DBox(x, y, x + args.tile, y + args.tile)
    root = ElementTree.parse(report).getroot()
    for item in root.iter('item'):
        rule = item.findtext('category').strip("'")
        values = [value.text or '' for value in item.iter('value')]
        inside = False
        for value in values:
            numbers = [float(n) for n in re.findall(r'-?\d+\.?\d*', value)]
            if len(numbers) >= 2:
                points = list(zip(numbers[0::2], numbers[1::2]))
                if any(tile.contains(kdb.DPoint(px, py)) for px, py in points):
                    inside = True
        if inside:
            counts[rule] = counts.get(rule, 0) + 1
    return clip, counts


with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    results = list(pool.map(run_deck, clips))

failed = [clip[3] for clip, counts in results if counts is None]
if failed:
    stop(f'the deck did not run on {failed}')
markers = {(clip[0], clip[1], clip[2]): counts for clip, counts in results}
rules_of_a = set()
for (side, x, y), counts in markers.items():
    if side == 'a':
        rules_of_a.update(counts)
bad = 0
with open(args.out, 'w') as out:
    out.write('# written by scripts/respin_drc.py\n')
    out.write('tile_x_um,tile_y_um,markers_a,markers_b,rules_that_a_lacks,rules_with_more_markers\n')
    for x, y in tiles:
        a, b = markers[('a', x, y)], markers[('b', x, y)]
        new_rules = sorted(rule for rule in b if rule not in rules_of_a)
        more = sorted(rule for rule in b if rule in rules_of_a and b[rule] > a.get(rule, 0))
        bad += bool(new_rules)
        out.write(f'{x:.0f},{y:.0f},{sum(a.values())},{sum(b.values())},{" ".join(new_rules) or "none"},'
                  f'{" ".join(more) or "none"}\n')
print(f'respin_drc: {len(tiles)} tiles, {bad} with markers of rules that A does not break; '
      f'A breaks {len(rules_of_a)} rules in them; {args.out}')
sys.exit(1 if bad else 0)
