#!/usr/bin/env python3
"""Writes the spare-cell list of a routed level from its DEF: instance, cell, location, orientation, tie net, and the
function of a metal-only change that took the cell, or free."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--taken", help="the change's list of taken cells, 'name function role master' a line")
    args = parser.parse_args()

    taken = {}
    if args.taken:
        with open(args.taken) as handle:
            for line in handle:
                fields = line.split()
                if fields:
                    taken[fields[0]] = fields[1]

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]

    tie_of = {}
    for match in re.finditer(r"^\s*- (spare_\d+_low\d+)(.*?);", nets, re.M | re.S):
        net, body = match.groups()
        for inst in re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", body.split("+", 1)[0]):
            tie_of[inst] = net

    rows = []
    for match in re.finditer(r"^\s*- (spare_\d+_\w+) (\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
        name, master, status, x, y, orient = match.groups()
        rows.append((name, master, int(x) / units, int(y) / units, orient, status, tie_of.get(name, "-"), taken.get(name, "free")))
    if not rows:
        sys.exit(f"spare_list: no spare cell in {args.def_file}")
    missing = sorted(set(taken) - {row[0] for row in rows})
    if missing:
        sys.exit(f"spare_list: {len(missing)} taken cells are no spare cells of {args.def_file}: {' '.join(missing[:5])}")

    with open(args.out, "w") as out:
        out.write(f"# spare cells of {design}, written by flow/lib/spare_list.py from the routed DEF\n")
        out.write("# instance cell x_um y_um orientation status tie_net taken\n")
        for row in sorted(rows):
            out.write("%s %s %.3f %.3f %s %s %s %s\n" % row)
    groups = len({name.split("_")[1] for name, *_ in rows})
    print(f"spare_list: {len(rows)} spare cells in {groups} groups of {design}, {len(taken)} of them taken")


if __name__ == "__main__":
    main()
