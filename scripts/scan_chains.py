#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_design import read_def, read_lefs  # noqa: E402

CHAINS = 16
SPREAD_LIMIT = 10


def is_scan_flop(master):
    return master.name.startswith("SDF")


def is_latch(master):
    return master.name.startswith(("DLL", "DHL"))


def is_repeater(master):
    return master.name.startswith(("BUF", "HB", "INV", "CKINV")) and len(master.inputs()) == 1


class Tracer:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters

    def master(self, instance):
        return self.masters[self.design.components[instance].master]

    def scan_loads(self, net, inverted=False, depth=0):
        """Chain elements that a net reaches through buffers and inverters, with
        the inversion met on the way."""
        found = []
        if net is None or depth > 8:
            return found
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inverted))
                continue
            master = self.master(instance)
            if master.directions.get(pin) != "INPUT":
                continue
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif is_latch(master) and pin == "D":
                found.append(("latch", instance, inverted))
            elif is_repeater(master):
                output = self.design.net_of(instance, master.outputs()[0])
                found += self.scan_loads(output, inverted ^ master.name.startswith(("INV", "CKINV")), depth + 1)
        return found

    def trace(self, chain):
        """The flops of one chain in shift order and the chain's inversion, or
        a reason why it cannot be traced."""
        net = self.design.pin_nets.get(f"scan_in[{chain}]")
        if net is None:
            return None, f"scan_in[{chain}] is not connected"
        flops = []
        inverted = False
        seen = set()
        while True:
            loads = self.scan_loads(net)
            if len(loads) != 1:
                names = ", ".join(name for _, name, _ in loads[:4]) or "nothing"
                after = flops[-1] if flops else f"scan_in[{chain}]"
                return None, f"chain {chain}: {len(loads)} scan loads after {after} ({names})"
            kind, name, flipped = loads[0]
            inverted ^= flipped
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    return None, f"chain {chain} ends at {name}"
                return {"flops": flops, "inverted": inverted}, None
            if name in seen:
                return None, f"chain {chain} loops at {name}"
            seen.add(name)
            if kind == "flop":
                flops.append(name)
                inverted = not inverted
                net = self.design.net_of(name, "QN")
            else:
                net = self.design.net_of(name, "Q")


def trace_all(design, masters, chains=CHAINS):
    tracer = Tracer(design, masters)
    traced = []
    problems = []
    for chain in range(chains):
        result, problem = tracer.trace(chain)
        traced.append(result)
        if problem:
            problems.append(problem)
    return traced, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--table", help="write chain, length and inversion for the shift testbench")
    args = parser.parse_args()

    try:
        masters = read_lefs()
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"CHECK scan_shift FAIL cannot read {args.def_file}: {error}")
        return 1

    traced, problems = trace_all(design, masters, args.chains)
    scan_flops = {name for name, component in design.components.items() if is_scan_flop(masters[component.master])}
    on_chains = {flop for result in traced if result for flop in result["flops"]}
    missing = scan_flops - on_chains
    if missing:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flops on no chain, such as {sorted(missing)[0]}")

    lengths = [len(result["flops"]) for result in traced if result]
    for chain, result in enumerate(traced):
        if result:
            print(f"chain {chain:2d}: {len(result['flops'])} flops, "
                  f"{'inverting' if result['inverted'] else 'not inverting'}, "
                  f"{result['flops'][0] if result['flops'] else '-'} to {result['flops'][-1] if result['flops'] else '-'}")
    spread = max(lengths) - min(lengths) if lengths else 0
    if lengths and spread > SPREAD_LIMIT:
        problems.append(f"chain lengths differ by {spread} flops")
    for problem in problems:
        print(f"scan_shift: {problem}")

    if args.table and len(lengths) == args.chains:
        with open(args.table, "w") as table:
            for chain, result in enumerate(traced):
                table.write(f"{chain} {len(result['flops'])} {int(result['inverted'])}\n")

    figure = f"{len(lengths)} of {args.chains} chains traced, {min(lengths, default=0)} to {max(lengths, default=0)} flops"
    if problems:
        print(f"CHECK scan_shift FAIL {problems[0]}")
    else:
        print(f"scan_chains: {figure}, spread {spread}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
