#!/usr/bin/env python3
"""Holds a block's LEF abstract to its final DEF: the outline, and every pin with its direction, use, layers and shapes."""

import argparse
import re
import sys

# DEF orientations as (x, y) -> (x', y') on a shape's offsets from the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    pins = {}
    in_pins = False
    name = None
    pending = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif die is None and text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise ValueError(f"DIEAREA is no rectangle: {text}")
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif text.startswith("PINS "):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                start = re.match(r"- (\S+) \+ NET \S+(.*)", text)
                if start:
                    name = start.group(1)
                    pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": set()})
                    direction = re.search(r"\+ DIRECTION (\S+)", text)
                    use = re.search(r"\+ USE (\S+)", text)
                    if direction:
                        pin["direction"] = direction.group(1)
                    if use:
                        pin["use"] = use.group(1)
                    pending = []
                    continue
                if name is None:
                    continue
                layer = re.match(r"\+ LAYER (\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if layer:
                    pending.append((layer.group(1), *[int(layer.group(index)) for index in range(2, 6)]))
                    continue
                placed = re.match(r"\+ (PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if placed:
                    x, y = int(placed.group(2)), int(placed.group(3))
                    turn = ORIENTATIONS.get(placed.group(4))
                    if turn is None:
                        raise ValueError(f"pin {name}: orientation {placed.group(4)} is not known")
                    for layer_name, x1, y1, x2, y2 in pending:
                        ax, ay = turn(x1, y1)
                        bx, by = turn(x2, y2)
                        pins[name]["shapes"].add((layer_name, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
                    pending = []
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA")
    if not in_pins:
        raise ValueError("no PINS section")
    return units, die, pins


def read_lef(path, macro_name, units):
    macro = None
    size = None
    origin = (0.0, 0.0)
    block_class = None
    pins = {}
    name = None
    layer = None
    in_port = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                continue
            if macro != macro_name:
                continue
            if words[0] == "SIZE" and name is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and name is None:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "CLASS" and name is None:
                block_class = words[1]
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name is not None and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name is not None and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name is not None and words[0] == "PORT":
                in_port = True
            elif name is not None and in_port and words[0] == "END":
                in_port = False
            elif name is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and in_port and words[0] == "RECT":
                x1, y1, x2, y2 = [round((float(value) + shift) * units)
                                  for value, shift in zip(words[1:5], (origin[0], origin[1], origin[0], origin[1]))]
                pins[name]["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif name is not None and in_port and words[0] not in (";",):
                raise ValueError(f"pin {name}: '{words[0]}' in a port is not read")
    if size is None:
        raise ValueError(f"no macro {macro_name} with a SIZE")
    return block_class, (round(size[0] * units), round(size[1] * units)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    faults = 0

    def judge(condition, text):
        nonlocal faults
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            faults += 1

    try:
        units, die, def_pins = read_def(arguments.def_file)
        block_class, size, lef_pins = read_lef(arguments.lef, arguments.macro, units)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.macro}: {error}")
        print(f"LEF PINS FAIL {arguments.macro}")
        return 1

    # pin shapes of the DEF from the die's lower left corner, as the abstract counts them
    for pin in def_pins.values():
        pin["shapes"] = {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]) for layer, x1, y1, x2, y2 in pin["shapes"]}

    width, height = die[2] - die[0], die[3] - die[1]
    judge(block_class == "BLOCK", f"{arguments.macro} class: {block_class}")
    judge(size == (width, height), f"{arguments.macro} outline: LEF {size[0] / units:.3f} x {size[1] / units:.3f} um, "
          f"DEF die {width / units:.3f} x {height / units:.3f} um")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    judge(not missing, f"{arguments.macro} pins of the DEF in the LEF: {len(def_pins) - len(missing)} of {len(def_pins)}"
          + (f", missing {', '.join(missing[:5])}" if missing else ""))
    judge(not extra, f"{arguments.macro} pins of the LEF in the DEF: {len(lef_pins) - len(extra)} of {len(lef_pins)}"
          + (f", not in the DEF {', '.join(extra[:5])}" if extra else ""))

    common = sorted(set(def_pins) & set(lef_pins))
    kind = [name for name in common
            if (def_pins[name]["direction"], def_pins[name]["use"]) != (lef_pins[name]["direction"], lef_pins[name]["use"])]
    judge(not kind, f"{arguments.macro} direction and use: {len(common) - len(kind)} of {len(common)} pins agree"
          + (f", first apart {kind[0]}: DEF {def_pins[kind[0]]['direction']} {def_pins[kind[0]]['use']}, "
             f"LEF {lef_pins[kind[0]]['direction']} {lef_pins[kind[0]]['use']}" if kind else ""))

    shapes = [name for name in common if def_pins[name]["shapes"] != lef_pins[name]["shapes"] or not def_pins[name]["shapes"]]
    detail = ""
    if shapes:
        first = shapes[0]
        only_def = sorted(def_pins[first]["shapes"] - lef_pins[first]["shapes"])[:1]
        only_lef = sorted(lef_pins[first]["shapes"] - def_pins[first]["shapes"])[:1]
        detail = f", first apart {first}: DEF {only_def or 'none'}, LEF {only_lef or 'none'} (layer, DBU)"
    judge(not shapes, f"{arguments.macro} pin layers and shapes: {len(common) - len(shapes)} of {len(common)} pins agree" + detail)

    print(f"LEF PINS {'FAIL' if faults else 'PASS'} {arguments.macro}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
