#!/usr/bin/env python3
import argparse
import collections

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
UNITS = {"FF": 1.0, "PF": 1000.0, "OHM": 1.0, "KOHM": 1000.0}


def read_lengths(path):
    """{route: {net: (lengths by layer, vias)}} for the global (grt:) and detailed (drt:) routes."""
    routes = {"grt:": {}, "drt:": {}}
    with open(path) as file:
        header = file.readline().split()
        columns = [header.index(f"{layer}_wl") for layer in LAYERS]
        vias = header.index("#vias")
        for line in file:
            fields = line.split()
            if len(fields) == len(header) and fields[0] in routes:
                routes[fields[0]][fields[1]] = ([float(fields[column]) for column in columns], float(fields[vias]))
    return routes


def read_spef(path):
    """Total capacitance (fF, grounded and coupled) and summed resistance (ohm) of each net."""
    names = {}
    capacitance = collections.Counter()
    resistance = collections.Counter()
    c_unit = r_unit = 1.0
    section = net = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net = names.get(fields[1], fields[1])
                section = None
            elif key in ("*CAP", "*RES"):
                section = key
            elif key in ("*CONN", "*END", "*PORTS"):
                section = None
            elif section == "names" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1].replace("\\", "")
            elif section == "*CAP" and len(fields) in (3, 4):
                capacitance[net] += float(fields[-1]) * c_unit
            elif section == "*RES" and len(fields) == 4:
                resistance[net] += float(fields[-1]) * r_unit
    return capacitance, resistance


def fit(routes, route, nets, capacitance, resistance):
    lengths = np.array([routes[route][net][0] for net in nets])
    vias = np.array([routes[route][net][1] for net in nets])
    wire_c = np.array([capacitance[net] for net in nets])
    wire_r = np.array([resistance[net] for net in nets])
    c_values, *_ = np.linalg.lstsq(lengths, wire_c, rcond=None)
    r_values, *_ = np.linalg.lstsq(np.column_stack([lengths, vias]), wire_r, rcond=None)
    c_error = np.sqrt(np.mean((lengths @ c_values - wire_c) ** 2))
    return c_values, r_values, c_error, lengths.sum(axis=0)


def main():
    parser = argparse.ArgumentParser(description="per-layer wire values fitted against extraction by least squares")
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routes = read_lengths(args.lengths)
    capacitance, resistance = read_spef(args.spef)
    with open(args.clock_nets) as file:
        clock = set(file.read().split())
    nets = sorted(net for net in routes["grt:"] if net in routes["drt:"] and net not in clock
                  and capacitance[net] > 0 and sum(routes["drt:"][net][0]) > 1.0)
    if len(nets) < 100:
        raise SystemExit(f"rc fit: only {len(nets)} nets to fit")

    with open(args.out, "w") as out:
        for route, name in (("drt:", "detailed"), ("grt:", "global")):
            c_values, r_values, c_error, totals = fit(routes, route, nets, capacitance, resistance)
            print(f"fit: {name} route lengths, {len(nets)} nets, capacitance error {c_error:.3f} fF rms, "
                  f"via {r_values[-1]:.1f} ohm")
            out.write(f"# {name} route lengths of {len(nets)} signal nets, kohm/um and fF/um\n")
            out.write(f"set {name}_layer_rc {{\n")
            for index, layer in enumerate(LAYERS):
                print(f"fit:   {layer} {totals[index]:9.0f} um  R {r_values[index]:6.1f} ohm/um  C {c_values[index]:.4f} fF/um")
                out.write(f"    {layer} {{{r_values[index] / 1000:.4f} {c_values[index]:.4f}}}\n")
            out.write("}\n")


if __name__ == "__main__":
    main()
