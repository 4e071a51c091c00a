#!/usr/bin/env python3
import argparse
import collections

import numpy as np

UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def route_lengths(path, layers):
    """Per net and router (grt, drt): wire length per layer in um and the via count."""
    lengths, vias = {"grt:": {}, "drt:": {}}, {"grt:": {}, "drt:": {}}
    with open(path) as text:
        header = text.readline().split()
        columns = [header.index(f"{layer}_wl") for layer in layers]
        for line in text:
            words = line.split()
            if len(words) == len(header) and words[0] in lengths:
                lengths[words[0]][words[1]] = [float(words[index]) for index in columns]
                vias[words[0]][words[1]] = float(words[header.index("#vias")])
    return lengths, vias


def extracted(spef_path):
    """Per net: wire capacitance in fF (to ground and coupled) and the sum of its resistors in ohm."""
    names, caps, resistance = {}, collections.Counter(), collections.Counter()
    c_scale, r_scale, section, net = 1.0, 1.0, None, None
    with open(spef_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                c_scale = float(words[1]) * UNITS[words[2].upper()]
            elif words[0] == "*R_UNIT":
                r_scale = float(words[1]) * UNITS[words[2].upper()]
            elif section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                # the name map escapes the dots and brackets of hierarchical names, which the length report leaves bare
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                net, section = names.get(words[1], words[1]), None
            elif words[0] in ("*CAP", "*RES"):
                section = words[0]
            elif words[0] in ("*CONN", "*END", "*PORTS"):
                section = None
            elif section == "*CAP" and len(words) in (3, 4):
                caps[net] += float(words[-1]) * c_scale
            elif section == "*RES" and len(words) == 4:
                resistance[net] += float(words[-1]) * r_scale
    return caps, resistance


def fit(lengths, vias, caps, resistance, nets):
    length_matrix = np.array([lengths[net] for net in nets])
    capacitance = np.array([caps[net] for net in nets])
    c_fit, *_ = np.linalg.lstsq(length_matrix, capacitance, rcond=None)
    r_fit, *_ = np.linalg.lstsq(np.column_stack([length_matrix, [vias[net] for net in nets]]),
                                np.array([resistance[net] for net in nets]), rcond=None)
    error = np.sqrt(np.mean((length_matrix @ c_fit - capacitance) ** 2))
    return c_fit, r_fit, error, length_matrix.sum(axis=0)


def main():
    parser = argparse.ArgumentParser(description="per-layer wire values fitted against extraction by least squares")
    parser.add_argument("--layers", required=True, nargs="+", help="the level's signal layers, such as M2 M3 M4 M5 M6")
    parser.add_argument("--lengths", required=True, help="report_wire_length -global_route -detailed_route -verbose -file")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--clock-nets", required=True, help="names of the clock nets, one a line")
    parser.add_argument("--placement-nets", required=True,
                        help="nets that the global-route stages estimate from placement, left out of the global fit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lengths, vias = route_lengths(args.lengths, args.layers)
    caps, resistance = extracted(args.spef)
    with open(args.clock_nets) as text:
        clock = set(text.read().split())
    nets = sorted(net for net in lengths["grt:"] if net in lengths["drt:"] and net not in clock
                  and caps.get(net, 0) > 0 and sum(lengths["drt:"][net]) > 1.0)
    with open(args.placement_nets) as text:
        placement = set(text.read().split())
    routed = [net for net in nets if net not in placement]
    if min(len(nets), len(routed)) < 100:
        raise SystemExit(f"rc fit: only {len(nets)} nets, {len(routed)} of them on global routes, to fit")

    # the detailed route's lengths give the wires' own values, which placement and the tree take, and the global route's
    # lengths of the nets that the global-route stages estimate on their routes the values of those estimates
    with open(args.out, "w") as out:
        for router, name, fitted in (("drt:", "detailed", nets), ("grt:", "global", routed)):
            c_fit, r_fit, error, totals = fit(lengths[router], vias[router], caps, resistance, fitted)
            print(f"fit on {name} route lengths: {len(fitted)} nets, capacitance error {error:.3f} fF rms, via {r_fit[-1]:.1f} ohm")
            out.write(f"# fit on the {name} route's lengths of {len(fitted)} signal nets, kohm/um and fF/um\n")
            out.write(f"set {name}_layer_rc {{\n")
            for index, layer in enumerate(args.layers):
                print(f"fit:   {layer} {totals[index]:9.0f} um  R {r_fit[index]:6.1f} ohm/um  C {c_fit[index]:.4f} fF/um")
                out.write(f"    {layer} {{{r_fit[index] / 1000:.6g} {c_fit[index]:.6g}}}\n")
            out.write("}\n")


if __name__ == "__main__":
    main()
