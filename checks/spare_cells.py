#!/usr/bin/env python3
"""Holds a placed or routed DEF of one level to the spare-cell plan (checks/spare_plan.json).

Items, each printed as 'pass' or 'FAIL':
- every group holds the plan's cells, one of each role, of the plan's cell, FIXED, in one abutting run of one row;
- every input of a spare cell is on its group's tie net, each tie net is driven by its own TIELO and holds nothing but
  its group's inputs, at most max_inputs_per_tie of them, and no spare output drives a net that anything reads;
- the level has at least its number of groups, and each region of the plan at least its number;
- every register of each of the plan's classes lies within its distance of the nearest group;
- the spare cells' area is a share of the level's other standard-cell area within the plan's range.
A file that can't be read, or a DEF without components or nets, fails the check.

After a metal-only change, --taken names the cells that it took (lines 'name function role master'). Every taken cell
must stand in the layout as its group's cell of that role and be in use: an input on a net other than its group's ties,
or an output that a pin reads. A spare cell in use that the list does not name fails. A group with a taken cell is
partial. Its cells keep their place and status, its free cells are held to their ties as before, and its tie nets may
also hold the taken cells' unused inputs. The plan's figures leave the taken cells out, not their groups: a partial
group still offers its free cells, so it counts in the group, region and distance figures, and each line says how many
partial groups it counts and what the figure would be without them. The taken cells' area counts with the level's
other cells.
"""
import argparse
import bisect
import fnmatch
import gzip
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(SDFH|DFFHQN|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {}
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL: {path} has no COMPONENTS section")
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:end], re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units, orient)
        else:
            components[name.replace("\\", "")] = (master, "UNPLACED", None, None, None)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL: {path} has no NETS section")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text[start:end], re.M | re.S):
        name, body = match.groups()
        head = body.split("+", 1)[0]
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, nets


def lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            directions = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[pin] = direction.group(1) if direction else "INPUT"
            pins[name] = directions
    return sizes, pins


def tie_net(group, tie):
    """spare_NN_lowK is the net of the tie cell spare_NN_tieK."""
    return f"spare_{group}_{str(tie).replace('tie', 'low')}"


def read_taken(path):
    """Rows of a change's list of taken cells by name, and the faults of the list itself."""
    taken = {}
    faults = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return taken, [f"the taken list {path} cannot be read ({error.strerror})"]
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            faults.append(f"{path}:{number}: '{line}' is not 'name function role master'")
            continue
        name, function, role, master = fields
        if name in taken:
            faults.append(f"{path}:{number}: {name} is listed twice")
            continue
        taken[name] = (function, role, master)
    return taken, faults


def liberty_delay(path, cell, slew_ps, load_ff):
    """The worse of the cell's rise and fall delay from its first input to Y, interpolated in its tables, and the
    capacitance of that input (ps, fF)."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise SystemExit(f"FAIL: no cell {cell} in {path}")
    body = text[start:text.find("\n  cell (", start + 10)]
    pin_cap = float(re.search(r"pin \(A\)\s*\{.*?capacitance : ([\d.]+)", body, re.S).group(1))
    worst = 0.0
    for kind in ("cell_rise", "cell_fall"):
        table = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", body, re.S)
        slews = [float(v) for v in table.group(1).split(",")]
        loads = [float(v) for v in table.group(2).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(3))]

        def at(values, index, x):
            i = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
            return values[i - 1] + (values[i] - values[i - 1]) * (x - index[i - 1]) / (index[i] - index[i - 1])

        by_slew = [at(row, loads, load_ff) for row in rows]
        worst = max(worst, at(by_slew, slews, slew_ps))
    return worst, pin_cap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", default="checks/spare_plan.json")
    parser.add_argument("--lef", action="append", required=True, help="the kit's cell LEFs")
    parser.add_argument("--liberty", help="the slow corner's Liberty that holds NAND2x1_ASAP7_75t_R, for the reach's delay")
    parser.add_argument("--wire-rc", help="resistance and capacitance of the level's M2 estimate, kohm/um,fF/um")
    parser.add_argument("--taken", help="a metal-only change's list of taken cells, 'name function role master' a line")
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    level = plan["levels"][args.level]
    components, nets = read_def(args.def_file)
    sizes, pin_directions = lef_sizes(args.lef)
    faults = []
    passes = 0

    def expect(condition, text):
        nonlocal passes
        if condition:
            passes += 1
        else:
            faults.append(text)
            print(f"FAIL: {text}")

    # cells taken by a metal-only change
    taken = {}
    if args.taken:
        taken, list_faults = read_taken(args.taken)
        for text in list_faults:
            expect(False, text)
        print(f"taken cells: {len(taken)} in {args.taken}")

    # groups by name
    groups = {}
    for name, (master, status, x, y, orient) in components.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = (name, master, status, x, y)
    roles = plan["group"]
    for group, cells in sorted(groups.items()):
        expect(set(cells) == set(roles), f"group {group} holds {sorted(cells)}, the plan {sorted(roles)}")
        for role, (name, master, status, x, y) in cells.items():
            expect(roles.get(role) == master, f"{name} is {master}, the plan's {role} is {roles.get(role)}")
            expect(status == "FIXED", f"{name} is {status}, not FIXED")
        placed = sorted((x, y, name, master) for name, master, status, x, y in cells.values() if x is not None)
        if placed and all(master in sizes for _, _, _, master in placed):
            rows = {round(y, 3) for _, y, _, _ in placed}
            expect(len(rows) == 1, f"group {group} stands in {len(rows)} rows")
            gaps = [round(b[0] - (a[0] + sizes[a[3]][0]), 3) for a, b in zip(placed, placed[1:])]
            expect(all(gap == 0 for gap in gaps), f"group {group} is not one abutting run (gaps {gaps})")
        else:
            expect(False, f"group {group} has unplaced cells or cells without a LEF size")

    # ties and outputs: the net of every spare pin
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pin_net[(inst, pin)] = net
    tie_of = {role: tie for tie, members in plan["ties"].items() for role in members}

    def in_use(group, name, master):
        """The pins that take a spare cell into the logic: inputs off its group's ties, outputs that a pin reads."""
        ties = {tie_net(group, tie) for tie in plan["ties"]}
        pins = []
        for pin, direction in pin_directions.get(master, {}).items():
            net = pin_net.get((name, pin))
            if net is None:
                continue
            if direction == "INPUT" and net not in ties:
                pins.append(f"{pin} on {net}")
            elif direction == "OUTPUT" and any(p != (name, pin) for p in nets.get(net, [])):
                pins.append(f"{pin} drives {net}")
        return pins

    # the change's list against the layout
    if args.taken:
        for name, (function, role, listed) in sorted(taken.items()):
            match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            cell = groups.get(match.group(1), {}).get(match.group(2)) if match else None
            expect(cell is not None, f"the taken cell {name} ({function}) is no spare cell of the layout")
            if cell is None:
                continue
            expect(match.group(2) == role, f"the taken cell {name} is listed as {role}, its group's role is {match.group(2)}")
            expect(role not in plan["ties"], f"the taken cell {name} is a tie cell, which the group's spares need")
            expect(listed == cell[1], f"the taken cell {name} is listed as {listed}, the layout holds {cell[1]}")
            expect(bool(in_use(match.group(1), name, cell[1])),
                   f"the taken cell {name} ({function}) is still a spare: every input on its ties and no output read")
    partial = {}
    for name in taken:
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match and match.group(2) in groups.get(match.group(1), {}):
            partial.setdefault(match.group(1), []).append(match.group(2))
    for group, group_roles in sorted(partial.items()):
        functions = sorted({taken[f"spare_{group}_{role}"][0] for role in group_roles})
        print(f"group {group}: partial, {len(group_roles)} cells taken ({' '.join(sorted(group_roles))}) "
              f"for {' '.join(functions)}")

    tie_loads = {}
    for group, cells in sorted(groups.items()):
        for role, (name, master, status, x, y) in cells.items():
            directions = pin_directions.get(master)
            if directions is None:
                expect(False, f"{name}: no LEF pins for {master}")
                continue
            if name in taken:
                for pin, direction in directions.items():
                    net = pin_net.get((name, pin))
                    if direction == "INPUT" and net in (tie_net(group, tie) for tie in plan["ties"]):
                        tie_loads[net] = tie_loads.get(net, 0) + 1
                continue
            if args.taken and role not in plan["ties"]:
                use = in_use(group, name, master)
                expect(not use, f"{name} is taken but not in the taken list ({', '.join(use)})")
                if use:
                    continue
            for pin, direction in directions.items():
                net = pin_net.get((name, pin))
                if role in plan["ties"]:
                    if direction == "OUTPUT":
                        expect(net == tie_net(group, role), f"{name}/{pin} drives {net}, not {tie_net(group, role)}")
                elif direction == "INPUT":
                    wanted = tie_net(group, tie_of.get(role))
                    expect(net == wanted, f"{name}/{pin} is on {net}, not on its tie net {wanted}")
                    tie_loads[wanted] = tie_loads.get(wanted, 0) + 1
                else:
                    readers = [p for p in nets.get(net, []) if p != (name, pin)] if net else []
                    expect(not readers, f"{name}/{pin} drives {net}, which {len(readers)} pins read")
    for net, pins in nets.items():
        if re.fullmatch(r"spare_\d+_low\d+", net):
            group = re.fullmatch(r"spare_(\d+)_low\d+", net).group(1)
            # a taken cell may leave an unused input on the tie, never an output
            strangers = [f"{inst}/{pin}" for inst, pin in pins if not inst.startswith(f"spare_{group}_")
                         or (inst in taken and pin_directions.get(components[inst][0], {}).get(pin) != "INPUT")]
            expect(not strangers, f"tie net {net} also holds {strangers[:3]}")
            expect(tie_loads.get(net, 0) <= plan["max_inputs_per_tie"],
                   f"tie net {net} holds {tie_loads.get(net, 0)} inputs, over {plan['max_inputs_per_tie']}")

    # counts, over the level and by region, of the groups that offer every cell
    centres = {}
    for group, cells in groups.items():
        placed = [(x, y, master) for _, master, _, x, y in cells.values() if x is not None and master in sizes]
        if placed:
            x0 = min(x for x, _, _ in placed)
            x1 = max(x + sizes[m][0] for x, _, m in placed)
            y0 = min(y for _, y, _ in placed)
            centres[group] = ((x0 + x1) / 2, y0 + sizes[placed[0][2]][1] / 2)
    full_centres = {group: centre for group, centre in centres.items() if group not in partial}

    def aside(count, without):
        return f" ({count} of them partial; {without} without those)" if count else ""

    print(f"groups: {len(centres)}, at least {level['groups_at_least']}{aside(len(partial), len(full_centres))}")
    expect(len(centres) >= level["groups_at_least"], f"{len(centres)} groups, the plan's least is {level['groups_at_least']}")
    for region, spec in level["regions"].items():
        x0, y0, x1, y1 = spec["box"]
        count = sum(1 for x, y in centres.values() if x0 <= x <= x1 and y0 <= y <= y1)
        full = sum(1 for x, y in full_centres.values() if x0 <= x <= x1 and y0 <= y <= y1)
        print(f"region {region}: {count} groups, at least {spec['groups_at_least']}{aside(count - full, full)}")
        expect(count >= spec["groups_at_least"], f"region {region} holds {count} groups, the plan's least is {spec['groups_at_least']}")

    # reach: every register of a class to the nearest group, each group holding every cell of the plan
    for name, spec in level["reach"].items():
        worst = (-1.0, None)
        worst_full = (-1.0, None)
        registers = 0
        for inst, (master, status, x, y, orient) in components.items():
            if x is None or not SEQUENTIAL.match(master) or inst.startswith("spare_"):
                continue
            if not any(fnmatch.fnmatchcase(inst, pattern) for pattern in spec["registers"]):
                continue
            registers += 1
            width, height = sizes.get(master, (0.0, 0.0))
            cx, cy = x + width / 2, y + height / 2
            distance = min((abs(cx - gx) + abs(cy - gy) for gx, gy in centres.values()), default=float("inf"))
            worst = max(worst, (distance, inst))
            if partial:
                distance = min((abs(cx - gx) + abs(cy - gy) for gx, gy in full_centres.values()), default=float("inf"))
                worst_full = max(worst_full, (distance, inst))
        print(f"reach {name}: {registers} registers, the farthest {worst[1]} at {worst[0]:.1f} um, at most {spec['max_um']} um"
              + (f" (without the partial groups {worst_full[1]} at {worst_full[0]:.1f} um)" if partial else ""))
        if args.liberty and args.wire_rc:
            # a NAND2x1 spare that drives one NAND2x1 input at the reach's distance, against one beside it, at SS
            r_per_um, c_per_um = (float(v) for v in args.wire_rc.split(","))
            near, pin_cap = liberty_delay(args.liberty, "NAND2x1_ASAP7_75t_R", 20.0, 0.0)
            near, _ = liberty_delay(args.liberty, "NAND2x1_ASAP7_75t_R", 20.0, pin_cap)
            length = spec["max_um"]
            far, _ = liberty_delay(args.liberty, "NAND2x1_ASAP7_75t_R", 20.0, pin_cap + c_per_um * length)
            elmore = r_per_um * length * (c_per_um * length / 2 + pin_cap)
            print(f"reach {name}: {length} um of M2 at SS adds {far - near:.1f} ps to a NAND2x1's delay and {elmore:.1f} ps "
                  f"of wire ({far - near + elmore:.1f} ps)")
        expect(registers > 0, f"reach {name}: no register matches {spec['registers']}")
        expect(worst[0] <= spec["max_um"], f"reach {name}: {worst[1]} lies {worst[0]:.1f} um from the nearest group, over {spec['max_um']} um")

    # area share against the level's other standard cells
    spare_area = 0.0
    other_area = 0.0
    for inst, (master, status, x, y, orient) in components.items():
        if master not in sizes or PHYSICAL.match(master) or master.startswith(("fakeram", "mmu_")):
            continue
        area = sizes[master][0] * sizes[master][1]
        if inst.startswith("spare_") and inst not in taken:
            spare_area += area
        else:
            other_area += area
    share = 100.0 * spare_area / other_area if other_area else float("inf")
    low, high = plan["area_share_percent"]
    print(f"area: spare cells {spare_area:.1f} um2, other standard cells {other_area:.1f} um2, share {share:.2f}%")
    expect(low <= share <= high, f"the spare cells' share {share:.2f}% lies outside {low}% to {high}%")

    print(f"spare cells of {args.level}: {passes} passed, {len(faults)} failed")
    return 1 if faults or passes == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
