#!/usr/bin/env python3
import argparse
import re
import sys

# instances of ASAP7 library cells in a structural netlist, by threshold voltage suffix
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of instances, in percent")
    args = parser.parse_args()

    with open(args.netlist) as text:
        cells = [(name, vt) for name, vt in CELL.findall(text.read()) if not name.startswith(PHYSICAL)]
    if not cells:
        print(f"slvt share: no ASAP7 cells found in {args.netlist}")
        return 1
    counts = {vt: sum(1 for _, cell_vt in cells if cell_vt == vt) for vt in ("R", "L", "SL")}
    share = 100.0 * counts["SL"] / len(cells)
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"slvt share: {counts['SL']} of {len(cells)} instances ({share:.1f}%), "
          f"LVT {counts['L']}, RVT {counts['R']}; limit {args.limit:.0f}%: {verdict}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
