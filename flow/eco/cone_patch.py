#!/usr/bin/env python3
"""Fan-in cones of an eco's changed registers, taken from the patched synthesis netlist.

Writes a Tcl file of lists that flow/eco/patch.tcl applies to the frozen database, and a summary of the cells.
"""
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs = set(), set()
    for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, flags=re.M):
        body = re.sub(r"\[\d+:\d+\]", "", body)
        names = [name.strip() for name in body.split(",") if name.strip()]
        (inputs if kind == "input" else outputs).update(names)
    ports = {"input": inputs, "output": outputs}
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net
        instances[name.lstrip("\\").strip()] = (master, pins)
    return ports, instances


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())


def is_sequential(master, directions):
    return master.startswith(SEQUENTIAL) or not master.endswith(("_R", "_L", "_SL"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="synthesis netlist of the frozen design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[], help="existing registers whose next state changes")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    ports, new = read_netlist(args.new)
    _, old = read_netlist(args.old)

    # bus pins whose lowest bit is not 0 take the LEF's bit numbers
    for netlist in (new, old):
        for name, (master, pins) in netlist.items():
            known = directions.get(master, {})
            buses = defaultdict(list)
            shifted = set()
            for pin in pins:
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    buses[match.group(1)].append(pin)
                    if pin not in known:
                        shifted.add(match.group(1))
            for base in shifted:
                bits = buses[base]
                indices = sorted(int(re.search(r"\[(\d+)\]", pin).group(1)) for pin in known if pin.startswith(base + "["))
                if len(indices) != len(bits):
                    sys.exit(f"cone_patch: {name} connects {len(bits)} bits of {base}, its LEF has {len(indices)}")
                values = {int(re.search(r"\[(\d+)\]", pin).group(1)): pins.pop(pin) for pin in bits}
                for position, index in enumerate(indices):
                    pins[f"{base}[{index}]"] = values[position]

    # drivers and loads of each net of the new netlist
    driver = {}
    for name, (master, pins) in new.items():
        if master not in directions:
            sys.exit(f"cone_patch: no LEF for {master} ({name})")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"cone_patch: {master} has no pin {pin}")
            if direction == "OUTPUT":
                driver[net] = (name, pin)

    # registers and clock gates that the patch adds, and existing registers named as changed
    sequential = {name for name, (master, _) in new.items() if master.startswith(SEQUENTIAL)}
    added = sorted(name for name in sequential if name not in old)
    changed = sorted(name for name in sequential & set(old)
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed))
    unmatched = [pattern for pattern in args.changed if not any(fnmatch.fnmatchcase(name, pattern) for name in changed)]
    if unmatched:
        sys.exit(f"cone_patch: no register matches {' '.join(unmatched)}")
    # spare flip-flops (spare_*) stand in the frozen layout only, and the patch takes none of them
    removed = sorted(name for name, (master, _) in old.items()
                     if master.startswith(SEQUENTIAL) and name not in new and not name.startswith("spare_"))

    # cones: combinational cells back to registers, clock gates, macros and ports
    cone = set()
    leaves = {}
    clock_pins = {"CLK"}
    stack = []
    for name in added + changed:
        master, pins = new[name]
        for pin, net in pins.items():
            if directions[master][pin] != "INPUT":
                continue
            if name in changed and pin != "D":
                continue
            stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            base = port_base(net)
            if base not in ports["input"]:
                sys.exit(f"cone_patch: net {net} has no driver and is no input port")
            leaves[net] = ("port", net.lstrip("\\").strip(), "")
            continue
        source, pin = driver[net]
        master, pins = new[source]
        if is_sequential(master, directions) or source in added:
            if source not in added:
                if source not in old:
                    sys.exit(f"cone_patch: {source} drives the cone but is in neither netlist")
                leaves[net] = ("inst", source, pin)
            continue
        cone.add(source)
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                stack.append(input_net)

    # clock pins of new sequential cells that no new cell drives: each takes its own key, whose candidates are the
    # existing registers of the same kind (flip-flop or clock gate) on the same clock net; the layout picks the nearest
    clock_keys = {}
    clock_leaves = {}
    candidates = {}
    for name in added:
        master, pins = new[name]
        net = pins.get("CLK")
        if net is None or net in driver and driver[net][0] in added:
            continue
        gate = master.startswith("ICG")
        same = [other for other, (other_master, other_pins) in new.items()
                if other in old and other_pins.get("CLK") == net and other_master.startswith(SEQUENTIAL)
                and other_master.startswith("ICG") == gate]
        if not same:
            sys.exit(f"cone_patch: no existing {'clock gate' if gate else 'register'} shares the clock net {net} of {name}")
        key = f"eco_clock_{len(clock_keys)}"
        clock_keys[(name, "CLK")] = key
        partner = max(same, key=lambda other: (len(os.path.commonprefix([other, name])), other))
        clock_leaves[key] = ("clock", partner, "CLK")
        candidates[key] = sorted(same)
        leaves.pop(net, None)

    new_cells = sorted(cone) + added
    net_names = {}
    for name in new_cells:
        for pin, net in new[name][1].items():
            if (name, pin) not in clock_keys:
                net_names.setdefault(net, f"eco_net_{len(net_names)}")

    with open(args.tcl, "w") as out:
        out.write("# generated by flow/eco/cone_patch.py from the patched synthesis netlist\n")
        out.write("set patch_added_registers [list %s]\n" % " ".join("{%s}" % name for name in added))
        out.write("set patch_changed_registers [list %s]\n" % " ".join("{%s}" % name for name in changed))
        out.write("set patch_cells [list \\\n")
        for name in new_cells:
            out.write("    [list {%s} %s] \\\n" % (name if name in added else "eco_" + re.sub(r"[^\w]", "_", name), new[name][0]))
        out.write("]\n")
        out.write("set patch_pins [list \\\n")
        for name in new_cells:
            instance = name if name in added else "eco_" + re.sub(r"[^\w]", "_", name)
            for pin, net in sorted(new[name][1].items()):
                out.write("    [list {%s} %s %s] \\\n" % (instance, pin, clock_keys.get((name, pin), net_names.get(net))))
        for name in changed:
            out.write("    [list {%s} D %s] \\\n" % (name, net_names.setdefault(new[name][1]["D"], f"eco_net_{len(net_names)}")))
        out.write("]\n")
        out.write("set patch_leaves [list \\\n")
        for net, (kind, ref, pin) in sorted(leaves.items()):
            if net in net_names:
                out.write("    [list %s %s {%s} %s] \\\n" % (net_names[net], kind, ref, pin or "-"))
        for key, (kind, ref, pin) in sorted(clock_leaves.items()):
            out.write("    [list %s %s {%s} %s] \\\n" % (key, kind, ref, pin))
        out.write("]\n")
        out.write("set patch_clock_candidates [dict create \\\n")
        for key, names in sorted(candidates.items()):
            out.write("    %s [list %s] \\\n" % (key, " ".join("{%s}" % name for name in names)))
        out.write("]\n")
        outputs = sorted(net for net in net_names if port_base(net) in ports["output"])
        if outputs:
            sys.exit(f"cone_patch: the cones drive output ports {outputs[:4]}")

    masters = Counter(new[name][0] for name in new_cells)
    with open(args.summary, "w") as out:
        out.write(f"added registers and clock gates: {len(added)}\n")
        out.write(f"changed registers: {len(changed)}\n")
        out.write(f"registers of the frozen netlist that the patched one lacks: {len(removed)}\n")
        for name in removed[:20]:
            out.write(f"  {name}\n")
        out.write(f"combinational cells in the cones: {len(cone)}\n")
        out.write(f"cells to add: {len(new_cells)}\n")
        out.write(f"leaves on existing nets: {len(leaves)} data, {len(clock_leaves)} clock pins\n")
        out.write(f"nets in the cones: {len(net_names)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master} {count}\n")
    print(open(args.summary).read(), end="")
    if removed:
        sys.exit("cone_patch: the patched netlist lacks registers of the frozen one")


if __name__ == "__main__":
    main()
