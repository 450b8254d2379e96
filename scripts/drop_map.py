#!/usr/bin/env python3
import argparse
import csv
import sys


def read_drops(path, net, supply):
    drops = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Voltage":
            sys.exit(f"drop_map: {path} is not a voltage file of the static analysis")
        for row in rows:
            instance, x, y, volts = row[0], float(row[3]), float(row[4]), float(row[5])
            drop = supply - volts if net == "VDD" else volts
            drops.append((drop * 1e3, instance, x, y))
    if not drops:
        sys.exit(f"drop_map: {path} holds no nodes")
    return drops


def main():
    parser = argparse.ArgumentParser(description="worst static drop per tile of the block")
    parser.add_argument("voltages", help="NET.voltage.csv of the ir check")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--tile", type=float, nargs=2, default=[22.0, 19.0], metavar=("X", "Y"))
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()

    drops = read_drops(args.voltages, args.net, args.supply)

    # Worst nodes
    drops.sort(reverse=True)
    for drop, instance, x, y in drops[: args.worst]:
        print(f"{drop:6.1f} mV  ({x:.1f}, {y:.1f})  {instance.replace(chr(92), '')}")

    # Tile map, top row first
    width, height = args.tile
    tiles = {}
    for drop, _, x, y in drops:
        key = (int(x // width), int(y // height))
        tiles[key] = max(tiles.get(key, 0.0), drop)
    columns = max(key[0] for key in tiles) + 1
    rows = max(key[1] for key in tiles) + 1
    print(f"worst drop in mV per {width:g} x {height:g} um tile, {args.net}")
    print("   y \\ x " + " ".join(f"{int(i * width):>4}" for i in range(columns)))
    for j in reversed(range(rows)):
        cells = (f"{tiles[(i, j)]:4.0f}" if (i, j) in tiles else "   ." for i in range(columns))
        print(f"{j * height:8.0f} " + " ".join(cells))


if __name__ == "__main__":
    main()
