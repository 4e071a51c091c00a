#!/usr/bin/env python3
"""Tables of a build's hold account: hold buffers by cause, the hold that each class needs without them, setup repair
buffers by net class, and the top's earliest arrival at the slice pins.

Reads the TSV files of flow/lib/hold_account.tcl (one per level and mode) and of flow/lib/boundary_arrival.tcl, and
prints reStructuredText. Any line that it cannot read, a missing section or an untimed pin fails it."""
import argparse
import collections
import re
import statistics
import sys

CLASSES = ["chain_link", "slice_input_pin", "level_input", "sram_input", "flop_data_input", "output", "other"]
CLASS_NAMES = {
    "chain_link": "scan chain link",
    "level_input": "level input",
    "slice_input_pin": "slice input pin",
    "sram_input": "SRAM input",
    "flop_data_input": "flip-flop data input",
    "output": "output",
    "other": "other",
}
SETUP_CLASSES = ["channel", "from_boundary", "to_boundary", "inside"]
SETUP_NAMES = {
    "channel": "channel between boundary pins (ports, slice pins)",
    "from_boundary": "from a port or slice output to registers or logic",
    "to_boundary": "from registers or logic to a port or slice input",
    "inside": "inside the level",
}


def fail(message):
    sys.exit(f"hold-record: {message}")


def read_account(path):
    trees, pins, setup = [], [], []
    header = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line
                continue
            fields = line.split("\t")
            if fields[0] == "kind":
                continue
            if fields[0] == "tree" and len(fields) == 7 and fields[2] in CLASSES:
                trees.append({"class": fields[2], "buffers": int(fields[4]), "masters": fields[5].split(",")})
            elif fields[0] == "pin" and len(fields) == 7 and fields[2] in CLASSES:
                if not re.fullmatch(r"-?[0-9]+\.[0-9]+", fields[6]):
                    fail(f"{path}:{number}: pin {fields[1]} has no slack ({fields[6]})")
                pins.append({"class": fields[2], "slack": float(fields[6])})
            elif fields[0] == "setup" and len(fields) == 5 and fields[1] in SETUP_CLASSES:
                setup.append({"class": fields[1], "source": fields[2], "sinks": fields[3], "count": int(fields[4])})
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
    if header is None:
        fail(f"{path}: no header line")
    if not trees or not pins:
        fail(f"{path}: no hold buffer trees or no fed pins")
    if not setup:
        fail(f"{path}: no setup repair buffer section")
    return trees, pins, setup


def read_boundary(path):
    groups = collections.defaultdict(list)
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or line.startswith("pin\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not re.fullmatch(r"-?[0-9]+\.[0-9]+", fields[3]):
                fail(f"{path}:{number}: cannot read '{line}'")
            pin = fields[0].split("/", 1)[1]
            match = re.match(r"(s_axi|m_axi|walk|fill|sd|rst_n|scan_in)", pin)
            if not match:
                fail(f"{path}:{number}: pin {pin} is in no port group")
            groups[match.group(1)].append(float(fields[3]))
    if not groups:
        fail(f"{path}: no pins")
    return groups


def table(headers, rows, title=""):
    out = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", ""]
    for row in [headers] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(out) + "\n"


def number(value):
    return f"{value:,}"


def hold_tables(level, mode_paths):
    out = []
    accounts = {mode: read_account(path) for mode, path in mode_paths.items()}
    trees = accounts["func"][0]
    buffers = collections.Counter()
    tree_count = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for tree in trees:
        buffers[tree["class"]] += tree["buffers"]
        tree_count[tree["class"]] += 1
        for master in tree["masters"]:
            masters[tree["class"]][master] += 1
    rows = []
    for cls in CLASSES:
        if not buffers[cls]:
            continue
        row = [CLASS_NAMES[cls], number(buffers[cls]), number(tree_count[cls])]
        for mode in mode_paths:
            slacks = [pin["slack"] for pin in accounts[mode][1] if pin["class"] == cls]
            short = [-value for value in slacks if value < 0]
            row += [f"{len(short):,} of {len(slacks):,}",
                    f"{min(slacks):+.1f}" if slacks else "-",
                    f"{statistics.median(slacks):+.1f}" if slacks else "-",
                    f"{sum(short):,.0f}"]
        row.append(", ".join(f"{name.replace('_ASAP7_75t_', ' ')} {count:,}" for name, count in masters[cls].most_common()))
        rows.append(row)
    rows.append(["**all**", f"**{number(sum(buffers.values()))}**", f"**{number(sum(tree_count.values()))}**"]
                + [""] * (4 * len(mode_paths)) + [""])
    headers = ["Class", "Hold buffers", "Trees"]
    for mode in mode_paths:
        headers += [f"{mode}: pins short of hold without them", f"{mode}: worst (ps)", f"{mode}: median (ps)",
                    f"{mode}: sum of the shortfalls (ps)"]
    headers.append("Masters")
    out.append(table(headers, rows, f"Hold buffers of ``{level}`` by cause, and the hold at FF of the pins that they feed "
                                    "once all are taken out"))
    setup = collections.Counter()
    for entry in accounts["func"][2]:
        setup[entry["class"]] += entry["count"]
    rows = [[SETUP_NAMES[cls], number(setup[cls])] for cls in SETUP_CLASSES if setup[cls]]
    rows.append(["**all**", f"**{number(sum(setup.values()))}**"])
    out.append(table(["Net class", "Setup repair buffers"], rows, f"Setup repair buffers of ``{level}`` by net class"))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--level", action="append", nargs=3, metavar=("LEVEL", "FUNC_TSV", "SHIFT_TSV"), required=True)
    parser.add_argument("--boundary")
    args = parser.parse_args()

    print(".. Generated by make hold-account (flow/lib/hold_account.tcl, flow/lib/boundary_arrival.tcl and")
    print("   flow/lib/hold_record.py); regenerate it, never edit it.")
    print()
    print(args.title)
    print("~" * len(args.title))
    print()
    for level, func, shift in args.level:
        print(hold_tables(level, {"func": func, "shift": shift}))
    if args.boundary:
        groups = read_boundary(args.boundary)
        rows = []
        for group, values in sorted(groups.items()):
            values.sort()
            rows.append([f"``{group}``", number(len(values)), f"{values[0]:+.1f}", f"{values[len(values) // 10]:+.1f}",
                         f"{statistics.median(values):+.1f}"])
        print(table(["Slice input group", "Pins (four slices)", "Earliest (ps)", "Tenth (ps)", "Median (ps)"], rows,
                    "The top's earliest arrival at FF at the slice input pins, against the slice registers' mean clock "
                    "arrival, without the top's hold buffers"))


if __name__ == "__main__":
    main()
