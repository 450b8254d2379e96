#!/usr/bin/env python3
"""Copy of a routed netlist for the equivalence check: the scan outputs become
wires, and spare flops that a respin rewired take their RTL register's name."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('output')
parser.add_argument('--renames', help="rewiring file whose 'holds INSTANCE {REGISTER}' lines pair names")
args = parser.parse_args()

text = open(args.netlist).read()
text, ports = re.subn(r'\n\s*scan_out,', '', text, count=1)
text, declarations = re.subn(r'\boutput (\[\d+:\d+\] )?scan_out;', r'wire \1scan_out;', text, count=1)
if ports != 1 or declarations != 1:
    sys.exit(f'equiv_netlist: scan_out found {ports} times in the port list and {declarations} times declared')

if args.renames:
    pairs = re.findall(r'^holds (\S+) \{(\S+)\}', open(args.renames).read(), re.M)
    if not pairs:
        sys.exit(f'equiv_netlist: {args.renames} has no holds lines')
    for instance, register in pairs:
        pattern = f' {instance} ('
        if text.count(pattern) != 1:
            sys.exit(f'equiv_netlist: {instance} found {text.count(pattern)} times in {args.netlist}')
        text = text.replace(pattern, f' \\{register} (')

open(args.output, 'w').write(text)
