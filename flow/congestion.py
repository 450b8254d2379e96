#!/usr/bin/env python3
import argparse
import collections
import re
import struct
import zlib

# Track pitches of the signal layers in um; M2, M4 and M6 run across.
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def read_die(path):
    """Database units per um and the die's upper corner, from a DEF's header."""
    with open(path) as design:
        header = design.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
    if not units or not die:
        raise SystemExit(f"congestion: no UNITS or DIEAREA in {path}")
    return int(units.group(1)), int(die.group(3)), int(die.group(4))


def read_guides(path):
    """Guide boxes by layer, in database units."""
    boxes = collections.defaultdict(list)
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH:
                boxes[fields[4]].append(tuple(map(int, fields[:4])))
    return boxes


def usage_map(boxes, gcell):
    """Tracks taken per gcell and layer. A box of one gcell only holds a via
    between two layers, so only longer boxes, which are wires, take a track."""
    demand = {layer: collections.Counter() for layer in PITCH}
    for layer, rects in boxes.items():
        for x0, y0, x1, y1 in rects:
            if max(x1 - x0, y1 - y0) <= gcell:
                continue
            for column in range(x0 // gcell, max(x0 // gcell + 1, (x1 + gcell - 1) // gcell)):
                for row in range(y0 // gcell, max(y0 // gcell + 1, (y1 + gcell - 1) // gcell)):
                    demand[layer][column, row] += 1
    return demand


def colour(ratio):
    """Blue through green and yellow to red at full use."""
    ratio = max(0.0, min(ratio, 1.0))
    if ratio < 0.5:
        return (0, int(510 * ratio), int(255 * (1 - 2 * ratio)))
    return (int(510 * (ratio - 0.5)), int(255 * (2 - 2 * ratio)), 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed stage's DEF, for the die")
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    dbu, die_x, die_y = read_die(args.def_file)
    boxes = read_guides(args.guides)
    if not boxes:
        raise SystemExit(f"congestion: no guides on {', '.join(PITCH)} in {args.guides}")

    # The gcell is the commonest side of a guide box.
    sides = collections.Counter(min(x1 - x0, y1 - y0) for rects in boxes.values() for x0, y0, x1, y1 in rects)
    gcell = sides.most_common(1)[0][0]
    capacity = {layer: gcell / dbu / pitch for layer, pitch in PITCH.items()}
    demand = usage_map(boxes, gcell)
    columns = (die_x + gcell - 1) // gcell
    rows = (die_y + gcell - 1) // gcell

    # REPORT
    with open(args.report, "w") as report:
        report.write(f"gcell {gcell / dbu:.3f} um, {columns} x {rows}\n")
        report.write("layer  capacity  mean_use  gcells_over_80%  gcells_over_100%\n")
        worst = collections.Counter()
        for layer in PITCH:
            ratios = {cell: used / capacity[layer] for cell, used in demand[layer].items()}
            for cell, ratio in ratios.items():
                worst[cell] = max(worst[cell], ratio)
            mean = sum(ratios.values()) / (columns * rows)
            over80 = sum(ratio > 0.8 for ratio in ratios.values())
            over100 = sum(ratio > 1.0 for ratio in ratios.values())
            report.write(f"{layer:5}  {capacity[layer]:8.1f}  {100 * mean:7.1f}%  {over80:15d}  {over100:16d}\n")
        report.write("hottest gcells (x y in um, use of the fullest layer):\n")
        for (column, row), ratio in worst.most_common(10):
            report.write(f"  {column * gcell / dbu:7.1f} {row * gcell / dbu:7.1f}  {100 * ratio:5.0f}%\n")

    # PICTURE
    # Each gcell shows the use of its fullest layer, with the die's top row first.
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = []
    for y in range(height):
        row = rows - 1 - y // scale
        for x in range(width):
            ratio = worst.get((x // scale, row))
            pixels.append((40, 40, 40) if ratio is None else colour(ratio))
    write_png(args.picture, pixels, width, height)
    print(f"congestion: {args.report}, {args.picture}")


if __name__ == "__main__":
    main()
