#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_design import read_def, read_lefs  # noqa: E402
from scan_chains import is_repeater, trace_all  # noqa: E402


def drop_connection(text, instance, pin):
    pattern = re.compile(r" \( " + re.escape(instance) + " " + pin + r" \)")
    edited, count = pattern.subn("", text, count=1)
    if count != 1:
        raise SystemExit(f"selftest_edit: no connection {instance} {pin}")
    return edited


# NETLIST EDITS
def x_source(args):
    """Feeds the D pin of the register named by --register with an X."""
    text = Path(args.source).read_text()
    start = text.find(args.register)
    if start < 0:
        raise SystemExit(f"selftest_edit: no register {args.register}")
    end = text.index(");", start)
    block = re.sub(r"\.D\([^)]*\)", ".D(1'bx)", text[start:end], count=1)
    Path(args.output).write_text(text[:start] + block + text[end:])
    print(f"selftest_edit: D of {args.register} is X in {args.output}")


def slvt_swap(args):
    """Makes every inverter and AO32 an SLVT cell."""
    text = Path(args.source).read_text()
    edited, count = re.subn(r"^(\s+(?:INV|AO32)\w*_ASAP7_75t_)L\b", r"\1SL", text, flags=re.M)
    Path(args.output).write_text(edited)
    print(f"selftest_edit: {count} cells made SLVT in {args.output}")


# DEF EDITS
def remove_spares(args):
    """Removes the pclk spare flops and the first 60 spare gate groups, which
    stand along the bottom of the die."""
    lines = Path(args.source).read_text().splitlines(keepends=True)
    removed = set()
    kept = []
    for line in lines:
        match = re.match(r"\s+- (spare_(\w+?)_\S+) ", line)
        if match:
            group = match.group(2)
            if group == "apb" or (group.isdigit() and int(group) < 60):
                removed.add(match.group(1))
                continue
        kept.append(line)
    text = "".join(kept)
    text = re.sub(r" \( (spare_\S+) \w+ \)", lambda match: "" if match.group(1) in removed else match.group(0), text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - len(removed)} ;",
                  text, count=1, flags=re.M)
    Path(args.output).write_text(text)
    print(f"selftest_edit: {len(removed)} spare cells removed in {args.output}")


def chain_flop(args):
    masters = read_lefs()
    design = read_def(args.source)
    traced, problems = trace_all(design, masters)
    if problems or not traced[args.chain]:
        raise SystemExit(f"selftest_edit: chains of {args.source} do not trace: {problems[:1]}")
    return traced[args.chain]["flops"][args.position]


def cut_chain(args):
    """Opens the scan input of one flop in the middle of a chain."""
    flop = chain_flop(args)
    Path(args.output).write_text(drop_connection(Path(args.source).read_text(), flop, "SI"))
    print(f"selftest_edit: SI of {flop} (chain {args.chain}) opened in {args.output}")


def float_scan_enable(args):
    """Leaves the scan enable of one flop unconnected, while its chain still traces."""
    flop = chain_flop(args)
    Path(args.output).write_text(drop_connection(Path(args.source).read_text(), flop, "SE"))
    print(f"selftest_edit: SE of {flop} (chain {args.chain}) opened in {args.output}")


def unclock_port_register(args):
    """Opens the clock pin of the register that drives an output port."""
    masters = read_lefs()
    design = read_def(args.source)
    net = design.pin_nets[args.port]
    for _ in range(16):
        drivers = [(instance, pin) for instance, pin in design.nets[net]
                   if instance != "PIN" and masters[design.components[instance].master].directions.get(pin) == "OUTPUT"]
        instance = drivers[0][0]
        master = masters[design.components[instance].master]
        if "CLK" in master.directions:
            break
        if not is_repeater(master):
            raise SystemExit(f"selftest_edit: {args.port} is driven by {instance}, not by a register")
        net = design.net_of(instance, master.inputs()[0])
    Path(args.output).write_text(drop_connection(Path(args.source).read_text(), instance, "CLK"))
    print(f"selftest_edit: CLK of {instance}, which drives {args.port}, opened in {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("x-source", x_source), ("slvt-swap", slvt_swap), ("remove-spares", remove_spares),
                           ("cut-chain", cut_chain), ("float-scan-enable", float_scan_enable),
                           ("unclock", unclock_port_register)):
        command = commands.add_parser(name)
        command.add_argument("source")
        command.add_argument("output")
        command.set_defaults(function=function)
        if name == "x-source":
            command.add_argument("--register", required=True)
        if name in ("cut-chain", "float-scan-enable"):
            command.add_argument("--chain", type=int, required=True)
            command.add_argument("--position", type=int, default=100)
        if name == "unclock":
            command.add_argument("--port", required=True)
    args = parser.parse_args()
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    args.function(args)


if __name__ == "__main__":
    main()
