#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CannotRun(Exception):
    pass


# LAYER MAP
def read_stack(tech_file):
    """GDS layer numbers of M1 and of every via and metal above it, followed
    through the technology file's connectivity."""
    root = ElementTree.parse(tech_file).getroot()
    symbols = {}
    for text in root.iter("symbols"):
        if match := re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", text.text or ""):
            symbols[match.group(1)] = int(match.group(2))
    connections = [[name.strip() for name in (text.text or "").split(",")] for text in root.iter("connection")]
    if "M1" not in symbols:
        raise CannotRun(f"{tech_file} maps no layer M1")
    stack = {"M1"}
    grown = True
    while grown:
        grown = False
        for connection in connections:
            if len(connection) == 3 and connection[0] in stack and connection[2] not in stack:
                stack.update(connection[1:])
                grown = True
    numbers = {symbols[name] for name in stack if name in symbols}
    if len(numbers) < 3:
        raise CannotRun(f"{tech_file} connects nothing above M1")
    properties = root.findtext("layer-properties_file")
    if not properties:
        raise CannotRun(f"{tech_file} names no layer properties file")
    return numbers, os.path.join(os.path.dirname(tech_file), properties.strip())


def read_layer_names(properties_file):
    """Name of every layer and datatype in the layer properties file."""
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not match:
            continue
        layer = (int(match.group(1)), int(match.group(2)))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[layer] = name or f"{layer[0]}/{layer[1]}"
    if not names:
        raise CannotRun(f"{properties_file} lists no layers")
    return names


# LAYOUTS
def read_layout(path, label):
    if not os.path.isfile(path):
        raise CannotRun(f"{label}: no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{label}: cannot read {path}: {error}")
    return layout


def drawn_layers(layout, cell):
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def required_layers(cell_libraries, names, stack):
    """Base layers that every cell of the kit's libraries draws."""
    required = None
    for path in cell_libraries:
        library = read_layout(path, "cell library")
        for cell in library.each_cell():
            if cell.bbox().empty():
                continue
            layers = drawn_layers(library, cell)
            unmapped = sorted(layer for layer in layers if layer not in names)
            if unmapped:
                raise CannotRun(f"{path}: layer {unmapped[0][0]}/{unmapped[0][1]} of {cell.name} is not in the layer map")
            base = {layer for layer in layers if layer[0] not in stack}
            required = base if required is None else required & base
    if not required:
        raise CannotRun("the cell libraries name no base layer that every cell draws")
    return required


def flat_xor(first, second, layer, threads):
    """Polygons of the flat XOR of one layer, counted after merging, because
    a difference that crosses a tile edge comes out in two pieces."""
    processor = db.TilingProcessor()
    processor.dbu = first.layout().dbu
    processor.input("a", first.begin_shapes_rec(first.layout().layer(*layer)))
    processor.input("b", second.begin_shapes_rec(second.layout().layer(*layer)))
    processor.tile_size(30.0, 30.0)
    processor.threads = threads
    result = db.Region()
    processor.output("x", result)
    processor.queue("_output(x, (a ^ b) & _tile, false)")
    processor.execute("base-layer XOR")
    result.merge()
    return result


def flat_count(cell, index):
    if index is None:
        return 0
    return sum(1 for _ in cell.begin_shapes_rec(index).each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--cell-gds", nargs="+", required=True, help="layouts of the kit's standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="result table (CSV)")
    parser.add_argument("--target", default="", help="make target named in the result's header")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("reference", help="GDS of the A layout")
    parser.add_argument("changed", help="GDS of the layout held against it")
    args = parser.parse_args()
    start = time.time()

    try:
        stack, properties_file = read_stack(args.tech)
        names = read_layer_names(properties_file)
        required = required_layers(args.cell_gds, names, stack)

        layouts, cells = [], []
        for path, label in ((args.reference, "A"), (args.changed, "B")):
            layouts.append(read_layout(path, label))
            top = layouts[-1].cell(args.top)
            if top is None:
                raise CannotRun(f"{label}: no top cell {args.top} in {path}")
            cells.append(top)
        if layouts[0].dbu != layouts[1].dbu:
            raise CannotRun("the two layouts have different database units")

        # Every layer of both layouts must be in the map, or it cannot be
        # told whether it lies below M1.
        indexes = []
        for layout, path in zip(layouts, (args.reference, args.changed)):
            found = {}
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                layer = (info.layer, info.datatype)
                if layer not in names:
                    raise CannotRun(f"layer {layer[0]}/{layer[1]} of {path} is not in the layer map")
                found[layer] = index
            indexes.append(found)
        base = sorted(layer for layer in names if layer[0] not in stack)
        missing = sorted(layer for layer in required if layer not in names)
        if missing:
            raise CannotRun(f"layer {missing[0][0]}/{missing[0][1]} drawn by every cell is not in the layer map")

        # XOR
        rows = []
        for layer in base:
            index_a, index_b = indexes[0].get(layer), indexes[1].get(layer)
            count_a = flat_count(cells[0], index_a)
            count_b = flat_count(cells[1], index_b)
            if layer in required:
                for count, label, path in ((count_a, "A", args.reference), (count_b, "B", args.changed)):
                    if count == 0:
                        raise CannotRun(f"{label}: {names[layer]} ({layer[0]}/{layer[1]}), which every cell draws, is empty in {path}")
            if count_a == 0 and count_b == 0:
                differing = 0
            else:
                started = time.time()
                differing = flat_xor(cells[0], cells[1], layer, args.threads).count()
                print(f"gds_xor: {layer[0]}/{layer[1]} {names[layer]}: {count_a} and {count_b} shapes, "
                      f"{differing} differ ({time.time() - started:.1f} s)", flush=True)
            rows.append((layer, count_a, count_b, differing))
    except (CannotRun, OSError, ElementTree.ParseError) as error:
        print(f"gds_xor: CANNOT RUN {error}", file=sys.stderr)
        sys.exit(2)

    # RESULT
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        made_by = f" ({args.target})" if args.target else ""
        out.write(f"# generated by scripts/gds_xor.py{made_by}: flat XOR of the layers below M1, "
                  f"{args.changed} against {args.reference}\n")
        out.write("layer,name,shapes_a,shapes_b,xor_shapes\n")
        for layer, count_a, count_b, differing in rows:
            out.write(f"{layer[0]}/{layer[1]},{names[layer]},{count_a},{count_b},{differing}\n")

    failed = [row for row in rows if row[3]]
    elapsed = time.time() - start
    if failed:
        listed = ", ".join(f"{names[layer]} {differing}" for layer, _, _, differing in failed)
        print(f"gds_xor: FAIL {len(failed)} of {len(rows)} base layers differ ({listed}), {elapsed:.0f} s, {args.out}")
        sys.exit(1)
    print(f"gds_xor: PASS {len(rows)} base layers equal, {elapsed:.0f} s, {args.out}")


if __name__ == "__main__":
    main()
