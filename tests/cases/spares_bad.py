#!/usr/bin/env python3
"""Writes a bad copy of a placed slice DEF for the spare-cell check: groups of the control region removed until it holds
one fewer than the plan's least, one cell of another group PLACED, one input of a third off its tie net, and one cell of
a fourth removed."""
import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", default="checks/spare_plan.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    region = json.load(open(args.plan))["levels"]["mmu_slice"]["regions"]["control"]
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    places = {}
    for match in re.finditer(r"^\s*- spare_(\d+)_tie0 \S+ \+ FIXED \( (\d+) (\d+) \)", text, re.M):
        places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    x0, y0, x1, y1 = region["box"]
    inside = sorted(group for group, (x, y) in places.items() if x0 <= x <= x1 and y0 <= y <= y1)
    removed = inside[:len(inside) - region["groups_at_least"] + 1]
    others = sorted(group for group in places if group not in inside)
    if len(others) < 3 or not removed:
        raise SystemExit("spares_bad: the layout has too few spare groups for the bad case")
    placed, untied, lacking = others[:3]

    lines = []
    skip = False
    for line in text.splitlines(keepends=True):
        name = re.match(r"^\s*- (\S+)", line)
        if name:
            skip = any(name.group(1).startswith(f"spare_{group}_") for group in removed) \
                or name.group(1) == f"spare_{lacking}_xor0"
        if not skip:
            line = line.replace(f"- spare_{placed}_nand0 NAND2x1_ASAP7_75t_R + FIXED", f"- spare_{placed}_nand0 NAND2x1_ASAP7_75t_R + PLACED")
            line = line.replace(f"( spare_{untied}_nor1 B )", "")
            line = re.sub(rf"\( spare_{lacking}_xor0 \w+ \)", "", line)
            lines.append(line)
        if skip and line.rstrip().endswith(";"):
            skip = False
    open(args.out, "w").write("".join(lines))
    print(f"spares_bad: removed groups {' '.join(removed)}, spare_{placed}_nand0 PLACED, spare_{untied}_nor1/B untied, "
          f"spare_{lacking}_xor0 removed")


if __name__ == "__main__":
    main()
