#!/usr/bin/env python3
import argparse
import os
import re
import sys


class CannotRun(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    with open(path) as source:
        return source.read()


def nanometres(text):
    return round(float(text) * 1000)


# ABSTRACT
def read_lef(path):
    """Size, pins and obstructions of the one macro in a LEF file. Shapes are
    (layer, x0, y0, x1, y1) in nm."""
    macro = {"pins": {}, "obs": set(), "size": None, "other": []}
    pin, shapes, layer, name = None, None, None, None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            name = words[1]
        elif name is None:
            continue
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": set()}
            macro["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif key == "OBS":
            shapes = macro["obs"]
        elif key == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
            pin, shapes = None, None
        elif key == "END" and len(words) == 1 and shapes is macro["obs"]:
            shapes = None
        elif key == "END" and len(words) == 2 and words[1] == name:
            break
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = [word for word in words[1:] if word != "MASK"]
            if shapes is None or len(numbers) < 4:
                raise CannotRun(f"{path}: RECT outside a pin or obstruction: {line.strip()}")
            x0, y0, x1, y1 = (nanometres(value) for value in numbers[-4:])
            shapes.add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif key in ("POLYGON", "VIA"):
            shapes.add((layer, key) + tuple(words[1:]))
        elif pin is not None and key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[1]
        elif key == "SIZE":
            macro["size"] = (nanometres(words[1]), nanometres(words[3]))
        elif pin is None and shapes is None and key not in ("PORT", "END"):
            macro["other"].append(" ".join(words))
    if name is None or macro["size"] is None:
        raise CannotRun(f"{path}: no macro with a size")
    if not macro["pins"]:
        raise CannotRun(f"{path}: the macro has no pins")
    return macro


DEF_ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


def read_def(path):
    """Die area and pins of a DEF, in nm."""
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise CannotRun(f"{path}: no units, die area or pins")
    scale = 1000 / int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    size = (round((max(xs) - min(xs)) * scale), round((max(ys) - min(ys)) * scale))
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"direction": None, "use": None, "shapes": set()}
        pins[words[1]] = pin
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                values = [int(value) for value in words[index + 2:index + 6]]
                pending.append((words[index + 1], values))
                index += 5
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[index + 1]), int(words[index + 2])
                turn = DEF_ORIENTATIONS[words[index + 3]]
                for layer, (x0, y0, x1, y1) in pending:
                    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                    pin["shapes"].add((layer, round((x + min(ax, bx)) * scale), round((y + min(ay, by)) * scale),
                                       round((x + max(ax, bx)) * scale), round((y + max(ay, by)) * scale)))
                pending = []
                index += 3
            index += 1
    return size, pins


def compare_pins(first, second, first_name, second_name, shapes_of):
    failures = []
    for name in sorted(set(first) - set(second)):
        failures.append(f"FAIL pin {name}: in {first_name} only")
    for name in sorted(set(second) - set(first)):
        failures.append(f"FAIL pin {name}: in {second_name} only")
    for name in sorted(set(first) & set(second)):
        for key in ("direction", "use"):
            if first[name][key] != second[name][key]:
                failures.append(f"FAIL pin {name}: {key} {first[name][key]} against {second[name][key]}")
        if shapes_of(first[name]) and shapes_of(first[name]) != shapes_of(second[name]):
            only_first = sorted(shapes_of(first[name]) - shapes_of(second[name]))
            only_second = sorted(shapes_of(second[name]) - shapes_of(first[name]))
            example = (only_first or only_second)[0]
            failures.append(f"FAIL pin {name}: shapes differ, {len(only_first)} only in {first_name} and "
                            f"{len(only_second)} only in {second_name}, first {example}")
    return failures


def check_lef_pair(reference_path, changed_path, supply_layers=None):
    """With supply_layers, supply pins are compared on those layers alone,
    where the chip connects, since the grid below them may differ."""
    reference, changed = read_lef(reference_path), read_lef(changed_path)
    failures = []

    def shapes_of(pin):
        if not supply_layers or pin["use"] not in ("POWER", "GROUND"):
            return pin["shapes"]
        return {shape for shape in pin["shapes"] if shape[0] in supply_layers}

    for name, pin in reference["pins"].items():
        if supply_layers and pin["use"] in ("POWER", "GROUND") and not shapes_of(pin):
            failures.append(f"FAIL pin {name}: no shape on {', '.join(supply_layers)}")
    if reference["size"] != changed["size"]:
        failures.append(f"FAIL size: {reference['size']} nm against {changed['size']} nm")
    if reference["other"] != changed["other"]:
        failures.append("FAIL header: class, origin, foreign or symmetry differ")
    failures += compare_pins(reference["pins"], changed["pins"], "A", "B", shapes_of)
    for layer in sorted({shape[0] for shape in reference["obs"] | changed["obs"]}):
        first = {shape for shape in reference["obs"] if shape[0] == layer}
        second = {shape for shape in changed["obs"] if shape[0] == layer}
        if first != second:
            failures.append(f"FAIL obstruction {layer}: {len(first ^ second)} rectangles differ")
    summary = f"{len(reference['pins'])} pins, size {reference['size'][0] / 1000} x {reference['size'][1] / 1000} um"
    if supply_layers:
        summary += f", supply pins on {', '.join(supply_layers)}"
    return failures, f"abstracts agree: {summary}, {len(reference['obs'])} obstruction rectangles"


def check_lef_def(lef_path, def_path):
    """Signal pins must match the DEF shape for shape. The abstract draws the
    supply pins from the grid's wires, so only their names and use count."""
    macro = read_lef(lef_path)
    size, pins = read_def(def_path)
    failures = []
    if macro["size"] != size:
        failures.append(f"FAIL size: LEF {macro['size']} nm against DEF {size} nm")
    signal = lambda pin: pin["shapes"] if pin["use"] not in ("POWER", "GROUND") else None
    failures += compare_pins(pins, macro["pins"], "the DEF", "the LEF", signal)
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    return failures, f"LEF equals DEF: {len(pins)} pins ({signals} signal pins shape for shape), size {size[0] / 1000} x {size[1] / 1000} um"


# TIMING MODELS
def read_liberty(path):
    """First table entry (least slew and load) of each late arc, by pin,
    clock and kind: clock-to-output from the rising_edge groups without an
    sdf_cond, setup from the setup_rising groups."""
    arcs = {}
    pin = timing = None
    depth = pin_depth = timing_depth = 0
    for line in read_text(path).splitlines():
        stripped = line.strip()
        if match := re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped):
            pin, pin_depth = match.group(1), depth
        elif pin and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            timing, timing_depth = {"values": {}}, depth
        elif timing is not None:
            if match := re.match(r'(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;', stripped):
                timing[match.group(1)] = match.group(2)
            elif match := re.match(r"(\w+)\s*\(\w*\)\s*\{", stripped):
                timing["table"] = match.group(1)
            elif match := re.match(r'values\s*\(\s*"([-\d.eE+]+)', stripped):
                timing["values"].setdefault(timing.get("table"), float(match.group(1)))
        depth += stripped.count("{") - stripped.count("}")
        if timing is not None and depth <= timing_depth:
            kind = {"rising_edge": "clock_to_output", "setup_rising": "setup"}.get(timing.get("timing_type"))
            if kind and "sdf_cond" not in timing:
                tables = ("cell_rise", "cell_fall") if kind == "clock_to_output" else ("rise_constraint", "fall_constraint")
                values = [timing["values"][table] for table in tables if table in timing["values"]]
                if values:
                    arcs[(pin, timing.get("related_pin"), kind)] = max(values)
            timing = None
        if pin and depth <= pin_depth:
            pin = None
    if not arcs:
        raise CannotRun(f"{path}: no clock-to-output or setup arcs")
    return arcs


def check_corners(slow_path, fast_path):
    slow, fast = read_liberty(slow_path), read_liberty(fast_path)
    failures = []
    if set(slow) != set(fast):
        failures.append(f"FAIL arcs: {len(set(slow) ^ set(fast))} arcs in one corner only")
    lines = []
    for kind in ("clock_to_output", "setup"):
        for clock in sorted({key[1] for key in slow if key[2] == kind}):
            keys = [key for key in slow if key[1] == clock and key[2] == kind and key in fast]
            worst_slow = max(slow[key] for key in keys)
            worst_fast = max(fast[key] for key in keys)
            lines.append(f"    {kind} {clock}: {len(keys)} arcs, worst {worst_slow:.1f} ps slow, {worst_fast:.1f} ps fast")
            if kind == "clock_to_output":
                not_faster = [key[0] for key in keys if fast[key] >= slow[key]]
                if not_faster:
                    failures.append(f"FAIL clock_to_output {clock}: {len(not_faster)} outputs not faster at the fast "
                                    f"corner, first {not_faster[0]} ({slow[(not_faster[0], clock, kind)]:.1f} ps slow, "
                                    f"{fast[(not_faster[0], clock, kind)]:.1f} ps fast)")
            elif worst_fast >= worst_slow:
                failures.append(f"FAIL setup {clock}: worst {worst_fast:.1f} ps fast, not below {worst_slow:.1f} ps slow")
    return failures, "timing models: the fast corner is faster on every clock-to-output arc\n" + "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("lef", help="the abstracts of A and B agree")
    command.add_argument("reference")
    command.add_argument("changed")
    command.add_argument("--supply-layers", help="compare supply pins on these layers alone, comma separated")
    command = commands.add_parser("def", help="an abstract's size and pins equal its layout's")
    command.add_argument("lef")
    command.add_argument("def_file")
    command = commands.add_parser("corners", help="the fast timing model is faster than the slow one")
    command.add_argument("slow")
    command.add_argument("fast")
    args = parser.parse_args()

    try:
        if args.command == "lef":
            layers = args.supply_layers.split(",") if args.supply_layers else None
            failures, summary = check_lef_pair(args.reference, args.changed, layers)
        elif args.command == "def":
            failures, summary = check_lef_def(args.lef, args.def_file)
        else:
            failures, summary = check_corners(args.slow, args.fast)
    except (CannotRun, ValueError, KeyError, IndexError) as error:
        print(f"check_views {args.command}: CANNOT RUN {error}", file=sys.stderr)
        sys.exit(2)
    for failure in failures[:20]:
        print(failure)
    if failures:
        print(f"check_views {args.command}: {len(failures)} differences")
        sys.exit(1)
    print(f"PASS {summary}")


if __name__ == "__main__":
    main()
