#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_design import read_def, read_lefs  # noqa: E402

LIMIT_PCT = 25.0
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)


def netlist_masters(path):
    text = Path(path).read_text()
    return Counter(master for master in INSTANCE.findall(text) if master not in ("module", "input", "output", "wire"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a Verilog netlist (.v) or a DEF")
    parser.add_argument("--stage", help="name of the stage in the result line")
    args = parser.parse_args()
    stage = args.stage or Path(args.design).stem

    try:
        masters = read_lefs()
        if args.design.endswith(".def"):
            counts = Counter(component.master for component in read_def(args.design).components.values())
        else:
            counts = netlist_masters(args.design)
    except (OSError, ValueError, IndexError) as error:
        print(f"CHECK slvt_share FAIL cannot read {args.design}: {error}")
        return 1

    # STANDARD CELLS
    unknown = sorted(master for master in counts if master not in masters)
    if unknown:
        print(f"slvt_share: masters with no LEF: {', '.join(unknown[:10])}")
        print(f"CHECK slvt_share FAIL {len(unknown)} masters not in the cell LEFs ({stage})")
        return 1
    cells = {master: count for master, count in counts.items() if masters[master].is_standard_cell}
    total = sum(cells.values())
    if total == 0:
        print(f"CHECK slvt_share FAIL no standard cells in {args.design} ({stage})")
        return 1
    slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
    area = sum(masters[master].area * count for master, count in cells.items())
    slvt_area = sum(masters[master].area * count for master, count in cells.items() if master.endswith("_SL"))

    # RESULT
    share = 100.0 * slvt / total
    area_share = 100.0 * slvt_area / area
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt_share: {slvt} of {total} standard cells are SLVT, {slvt_area:.1f} of {area:.1f} um2")
    print(f"CHECK slvt_share {verdict} {share:.2f}% of cells (limit {LIMIT_PCT:.0f}%), "
          f"{area_share:.2f}% of area ({stage})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
