#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_design import footprint, read_def, read_lefs  # noqa: E402
from scan_chains import is_latch, is_repeater, trace_all  # noqa: E402

SHARE_LIMIT_PCT = 3.0
REACH_LIMIT_UM = 25.0
SPARE_PREFIX = "spare_"
CLOCKS = ("clk", "pclk")


def is_sequential(master):
    return master.name.startswith(("SDF", "DFF"))


def in_use(design, masters, name, tie_nets):
    """Whether a spare has left its ties: a data input off a tie cell, or an
    output that drives more than a scan input. The placement script ties every
    data input of a spare and leaves a gate's output open."""
    master = masters[design.components[name].master]
    for pin in master.inputs():
        if is_sequential(master) and pin in ("CLK", "SI", "SE"):
            continue
        if design.net_of(name, pin) not in tie_nets:
            return True
    # The scan path may run through hold buffers to the next scan input, a
    # lockup latch or a scan-out port.
    nets = [design.net_of(name, pin) for pin in master.outputs()]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, other in design.nets.get(net, []):
            if instance == name:
                continue
            if instance == "PIN":
                if not other.startswith("scan_out"):
                    return True
                continue
            load = masters[design.components[instance].master]
            if load.directions.get(other) != "INPUT":
                continue
            if is_repeater(load):
                nets += [design.net_of(instance, out) for out in load.outputs()]
            elif not ((is_sequential(load) and other == "SI") or (is_latch(load) and other == "D")):
                return True
    return False


def clock_root(design, masters, net):
    """The clock port that reaches a net, and whether a clock gate lies between."""
    gated = False
    for _ in range(64):
        if net is None:
            return None, gated
        connections = design.nets.get(net, [])
        ports = [pin for instance, pin in connections if instance == "PIN"]
        if ports:
            return ports[0], gated
        drivers = [(instance, pin) for instance, pin in connections
                   if instance != "PIN" and masters[design.components[instance].master].directions.get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return None, gated
        instance, _ = drivers[0]
        master = masters[design.components[instance].master]
        if master.name.startswith("ICG"):
            gated = True
            net = design.net_of(instance, "CLK")
        elif is_repeater(master):
            net = design.net_of(instance, master.inputs()[0])
        else:
            return None, gated
    return None, gated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stage", help="name of the stage in the result line")
    parser.add_argument("--rewiring", help="rewiring file of a respin: the spares in use must be exactly "
                        "those that its 'spare' lines name; without it no spare may be in use")
    args = parser.parse_args()
    stage = args.stage or Path(args.def_file).stem

    try:
        masters = read_lefs()
        design = read_def(args.def_file)
        site = next(iter(masters.sites.values()))
    except (OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"CHECK spares FAIL cannot read {args.def_file}: {error}")
        return 1
    problems = []

    # AREA
    cells = {name: component for name, component in design.components.items()
             if masters[component.master].is_standard_cell}
    named = {name: component for name, component in cells.items() if name.startswith(SPARE_PREFIX)}
    # A spare that a respin has taken is no longer a spare: the bars below
    # count the free ones only.
    tie_nets = {net for net, connections in design.nets.items()
                if any(instance != "PIN" and masters[design.components[instance].master].name.startswith("TIE")
                       and masters[design.components[instance].master].directions.get(pin) == "OUTPUT"
                       for instance, pin in connections)}
    used = sorted(name for name in named if not masters[named[name].master].name.startswith("TIE")
                  and in_use(design, masters, name, tie_nets))
    spares = {name: component for name, component in named.items() if name not in used}
    expected = set()
    if args.rewiring:
        try:
            expected = {line.split()[1] for line in open(args.rewiring) if line.startswith("spare ")}
        except OSError as error:
            print(f"CHECK spares FAIL cannot read {args.rewiring}: {error}")
            return 1
        if not expected:
            problems.append(f"{args.rewiring} names no spare")
    for name in sorted(set(used) - expected):
        problems.append(f"spare {name} is in use but no rewiring names it")
    for name in sorted(expected - set(used)):
        problems.append(f"spare {name} is named by the rewiring but still on its ties")
    cell_area = sum(masters[component.master].area for component in cells.values())
    spare_area = sum(masters[component.master].area for component in spares.values())
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if share < SHARE_LIMIT_PCT:
        problems.append(f"spares hold {share:.2f}% of the standard-cell area")

    # GROUPS
    # A group is every spare cell that shares the word after the prefix. Only
    # groups with logic gates count for reach, so tie cells and flops alone do not.
    members = defaultdict(list)
    for name, component in spares.items():
        members[name[len(SPARE_PREFIX):].split("_")[0]].append(component)
    centres = []
    for group, components in members.items():
        kinds = [masters[component.master] for component in components]
        if not any(not is_sequential(kind) and not kind.name.startswith("TIE") for kind in kinds):
            continue
        corners = [footprint(design, masters, component) for component in components]
        centres.append((sum((box[0] + box[2]) / 2 for box in corners) / len(corners),
                        sum((box[1] + box[3]) / 2 for box in corners) / len(corners)))
    if not centres:
        problems.append("no spare group holds logic gates")
        centres.append((float("inf"), float("inf")))
    centres = numpy.array(centres)

    # REACH
    # Every site of every row counts, except those under a placement blockage
    # or a macro. The distance is taken from the site's centre to the group's.
    keep_outs = list(design.placement_blockages)
    for component in design.components.values():
        if masters[component.master].is_macro:
            keep_outs.append(footprint(design, masters, component))
    reach = REACH_LIMIT_UM * design.dbu
    site_height = round(site.height * design.dbu)
    sites = 0
    far_sites = 0
    worst = 0.0
    worst_place = None
    for row in design.rows:
        xs = row["x"] + row["step"] * numpy.arange(row["count"]) + row["step"] / 2
        y = row["y"] + site_height / 2
        inside = numpy.ones(len(xs), dtype=bool)
        for box in keep_outs:
            if box[1] <= y < box[3]:
                inside &= ~((xs >= box[0]) & (xs < box[2]))
        xs = xs[inside]
        if not len(xs):
            continue
        sites += len(xs)
        distance = numpy.sqrt((xs[:, None] - centres[None, :, 0]) ** 2 + (y - centres[None, :, 1]) ** 2).min(axis=1)
        far_sites += int((distance > reach).sum())
        if distance.max() > worst:
            worst = float(distance.max())
            worst_place = (float(xs[distance.argmax()]), y)
    if far_sites:
        problems.append(f"{far_sites} of {sites} row sites lie over {REACH_LIMIT_UM:.0f} um from a spare group, "
                        f"the worst {design.um(worst):.1f} um at ({design.um(worst_place[0]):.2f}, "
                        f"{design.um(worst_place[1]):.2f})")

    # SPARE FLOPS
    flops = {name: component for name, component in spares.items() if is_sequential(masters[component.master])}
    by_clock = defaultdict(list)
    for name, component in sorted(flops.items()):
        net = design.net_of(name, "CLK")
        root, gated = clock_root(design, masters, net)
        if root not in CLOCKS:
            problems.append(f"spare flop {name} is on no clock of {', '.join(CLOCKS)}")
            continue
        if gated:
            problems.append(f"spare flop {name} is behind a clock gate")
        sinks = [instance for instance, pin in design.nets.get(net, [])
                 if instance != "PIN" and instance not in spares and pin == "CLK"
                 and is_sequential(masters[design.components[instance].master])]
        if not sinks:
            problems.append(f"spare flop {name} has a clock net of its own")
        by_clock[root].append(name)
    for clock in CLOCKS:
        if not by_clock[clock]:
            problems.append(f"no spare flop on {clock}")

    # SCAN CHAINS
    traced, chain_problems = trace_all(design, masters)
    problems += chain_problems
    on_chains = {flop for result in traced if result for flop in result["flops"]}
    off_chains = sorted(set(flops) - on_chains)
    if off_chains:
        problems.append(f"{len(off_chains)} spare flops on no scan chain, such as {off_chains[0]}")

    # RESULT
    for problem in problems:
        print(f"spares: {problem}")
    if used:
        print(f"spares: {len(used)} of {len(named)} spare cells in use: {' '.join(used)}")
    print(f"spares: {len(spares)} free spare cells, {spare_area:.1f} of {cell_area:.1f} um2, {len(centres)} groups, "
          f"{sites} row sites")
    flop_text = " and ".join(f"{len(by_clock[clock])} on {clock}" for clock in CLOCKS)
    print(f"CHECK spares {'FAIL' if problems else 'PASS'} {share:.2f}% of cell area free (limit {SHARE_LIMIT_PCT:.0f}%), "
          f"{len(used)} in use, farthest site {design.um(worst):.1f} um (limit {REACH_LIMIT_UM:.0f}), flops {flop_text} ({stage})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
