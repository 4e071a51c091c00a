#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import time
import zlib

import numpy as np

SRAM_PREFIX = "fakeram7_"
PARTITION = "mmu_slice"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS",
                "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PROPERTYDEFINITIONS", "SLOTS"}
DEF_IGNORED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE",
               "COMPONENTMASKSHIFT"}
LEF_BLOCKS = {"LAYER", "MACRO", "SITE", "PIN", "VIA", "VIARULE", "NONDEFAULTRULE", "OBS", "PORT", "UNITS",
              "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "FLOORPLAN", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
TCL_WORD = re.compile(r"\{[^{}]*\}|\S+")
TOP_REGIONS = ["buffer row", "slices", "slice channels", "west column", "SRAM row", "row channels", "east column",
               "north field", "south field"]
SLICE_REGIONS = ["SRAMs", "SRAM channels", "west of SRAMs", "east of SRAMs", "north field", "south field"]
ERRORS_PER_FILE = 5


class Unreadable(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"SURVEY FAIL command line: {message}")
        sys.exit(1)


def net_name(text):
    if len(text) > 1 and text[0] == "{" and text[-1] == "}":
        text = text[1:-1]
    return re.sub(r"\\(.)", r"\1", text)


def garbled(errors, path, number, text, reason):
    quoted = f": '{text.strip()[:120]}'" if text.strip() else ""
    errors.setdefault(path, []).append(f"{path}:{number}: {reason}{quoted}")


# lef

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.direction = None
        self.pitch = None


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.obstructions = {}


def lef_tokens(path):
    with open(path) as stream:
        text = stream.read()
    entries = []
    line = 1
    last = 0
    for match in LEF_TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        token = match.group()
        if not token.startswith("#"):
            entries.append((line, token))
    return entries


def read_lef(path, layers, macros, errors):
    entries = lef_tokens(path)
    stack = []
    obstruction_layer = None
    index = 0
    while index < len(entries):
        line, keyword = entries[index]
        end = index
        while end < len(entries) and entries[end][0] == line and entries[end][1] != ";":
            end += 1
        closed = end < len(entries) and entries[end][0] == line and entries[end][1] == ";"
        header = keyword == "END" or (keyword in LEF_BLOCKS and not closed and (keyword != "SPACING" or not stack))
        if not header:
            end = index
            while end < len(entries) and entries[end][1] != ";":
                end += 1
            if end == len(entries):
                garbled(errors, path, line, keyword, "the file ends inside a statement")
                return
        tokens = [word for _, word in entries[index:end]]
        index = end if header else end + 1
        try:
            if header and keyword == "END":
                if not stack:
                    if tokens[1:] != ["LIBRARY"]:
                        raise Unreadable("END without its block")
                    continue
                kind, name, record = stack.pop()
                if name is not None and tokens[1:2] != [name]:
                    raise Unreadable(f"'END {name}' expected")
                continue
            if header:
                named = keyword not in ("OBS", "PORT")
                name = (tokens[1] if len(tokens) > 1 else keyword) if named else None
                record = None
                if keyword == "LAYER" and not stack:
                    record = layers.setdefault(tokens[1], Layer(tokens[1]))
                elif keyword == "MACRO" and not stack:
                    record = Macro(tokens[1])
                    macros[tokens[1]] = record
                stack.append((keyword, name, record))
                obstruction_layer = None
                continue
            if not stack:
                continue
            kind, _, record = stack[-1]
            if kind == "LAYER" and record is not None:
                if keyword == "TYPE":
                    record.kind = tokens[1]
                elif keyword == "DIRECTION":
                    record.direction = tokens[1]
                elif keyword == "PITCH":
                    record.pitch = [float(value) for value in tokens[1:3]]
            elif kind == "MACRO" and record is not None:
                if keyword == "SIZE":
                    if len(tokens) != 4 or tokens[2] != "BY":
                        raise Unreadable("SIZE w BY h expected")
                    record.size = (float(tokens[1]), float(tokens[3]))
                elif keyword == "ORIGIN":
                    record.origin = (float(tokens[1]), float(tokens[2]))
            elif kind == "OBS" and len(stack) > 1 and stack[-2][2] is not None:
                if keyword == "LAYER":
                    obstruction_layer = tokens[1]
                elif keyword in ("RECT", "POLYGON"):
                    if obstruction_layer is None:
                        raise Unreadable("shape before its LAYER")
                    values = tokens[1:]
                    if values[0] == "MASK":
                        values = values[2:]
                    if values[0] == "ITERATE":
                        raise Unreadable("ITERATE is not read")
                    numbers = [float(value) for value in values]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise Unreadable("odd coordinates")
                    box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    stack[-2][2].obstructions.setdefault(obstruction_layer, []).append(box)
        except (Unreadable, ValueError, IndexError) as error:
            reason = str(error) if isinstance(error, Unreadable) else "cannot read the statement"
            garbled(errors, path, line, " ".join(tokens[:10]), reason)
    if stack:
        garbled(errors, path, "end", "", f"block {stack[-1][0]} {stack[-1][1]} is not closed")


# def

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.gcells = {}
        self.components = []
        self.straps = {}
        self.nets = set()


def def_statements(path):
    tokens = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if ";" in line:
                line = line.replace(";", " ; ")
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] in ("END", "PROPERTYDEFINITIONS"):
                yield number, words
                continue
            if not tokens:
                start = number
            for word in words:
                if word == ";":
                    yield start, tokens
                    tokens = []
                    start = number
                else:
                    tokens.append(word)
    if tokens:
        yield start, None


def def_point(tokens, index, previous=(0, 0)):
    if tokens[index] != "(":
        raise Unreadable("point expected")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable("point expected")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def read_component(tokens, layout):
    if tokens[0] != "-" or len(tokens) < 3:
        raise Unreadable("component name and master expected")
    for index in range(3, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            point, after = def_point(tokens, index + 2)
            if after >= len(tokens) or tokens[after] not in ORIENTATIONS:
                raise Unreadable("orientation expected")
            layout.components.append((net_name(tokens[1]), tokens[2], point[0], point[1], tokens[after]))
            return
    layout.components.append((net_name(tokens[1]), tokens[2], None, None, None))


def add_strap(layout, layer, first, second, width):
    half = width / 2
    box = (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
           max(first[0], second[0]) + half, max(first[1], second[1]) + half)
    layout.straps.setdefault(layer, []).append(box)


def read_special_wiring(tokens, index, layout):
    count = len(tokens)
    layer = None
    width = 0
    points = []

    def finish():
        if layer is not None and width > 0:
            for first, second in zip(points, points[1:]):
                if first != second:
                    add_strap(layout, layer, first, second, width)

    while index < count:
        token = tokens[index]
        if token == "+":
            option = tokens[index + 1]
            if option in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif option == "RECT":
                first, after = def_point(tokens, index + 3)
                second, after = def_point(tokens, after, first)
                layout.straps.setdefault(tokens[index + 2], []).append(
                    (min(first[0], second[0]), min(first[1], second[1]),
                     max(first[0], second[0]), max(first[1], second[1])))
                index = after
            elif option == "POLYGON":
                name = tokens[index + 2]
                corners = []
                index += 3
                while index < count and tokens[index] == "(":
                    point, index = def_point(tokens, index, corners[-1] if corners else (0, 0))
                    corners.append(point)
                xs = [point[0] for point in corners]
                ys = [point[1] for point in corners]
                layout.straps.setdefault(name, []).append((min(xs), min(ys), max(xs), max(ys)))
            elif option == "VIA":
                index += 3
                if index < count and tokens[index] in ORIENTATIONS:
                    index += 1
                while index < count and tokens[index] == "(":
                    _, index = def_point(tokens, index)
            else:
                break
        elif token == "NEW":
            finish()
            layer = None
            points = []
            index += 1
        elif layer is None:
            layer = token
            width = int(tokens[index + 1])
            index += 2
        elif token == "(":
            point, index = def_point(tokens, index, points[-1] if points else (0, 0))
            points.append(point)
        elif token == "MASK":
            index += 2
        else:
            index += 1
            if index < count and tokens[index] in ORIENTATIONS:
                index += 1
            if index < count and tokens[index] == "DO":
                index += 6
    finish()
    return index


def read_special_net(tokens, layout):
    if tokens[0] != "-" or len(tokens) < 2:
        raise Unreadable("net name expected")
    index = 2
    count = len(tokens)
    depth = 0
    while index < count and (depth or tokens[index] != "+"):
        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
        index += 1
    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            raise Unreadable(f"option expected at '{tokens[index]}'")
        option = tokens[index + 1]
        if option in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 3 if option == "SHIELD" else 2
            index = read_special_wiring(tokens, index, layout)
        elif option in ("RECT", "POLYGON", "VIA"):
            index = read_special_wiring(tokens, index, layout)
        else:
            index += 2
            while index < count and tokens[index] != "+":
                index += 1


def read_def(path, errors):
    layout = Layout()
    section = None
    ended = False
    for number, tokens in def_statements(path):
        if tokens is None:
            garbled(errors, path, number, "", "the file ends inside a statement")
            break
        try:
            keyword = tokens[0]
            if section:
                if keyword == "END":
                    if tokens[1:] != [section]:
                        raise Unreadable(f"'END {section}' expected")
                    section = None
                elif section == "COMPONENTS":
                    read_component(tokens, layout)
                elif section == "SPECIALNETS":
                    read_special_net(tokens, layout)
                elif section == "NETS":
                    if keyword != "-" or len(tokens) < 2:
                        raise Unreadable("net name expected")
                    layout.nets.add(net_name(tokens[1]))
                continue

            if keyword in DEF_SECTIONS:
                section = keyword
            elif keyword == "END" and tokens[1:] == ["DESIGN"]:
                ended = True
            elif keyword == "UNITS":
                if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                    raise Unreadable("UNITS DISTANCE MICRONS expected")
                layout.units = int(tokens[3])
            elif keyword == "DIEAREA":
                corners = []
                index = 1
                while index < len(tokens):
                    point, index = def_point(tokens, index, corners[-1] if corners else (0, 0))
                    corners.append(point)
                xs = [point[0] for point in corners]
                ys = [point[1] for point in corners]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                x, y = int(tokens[3]), int(tokens[4])
                across, up, step_x, step_y = 1, 1, 0, 0
                if "DO" in tokens:
                    at = tokens.index("DO")
                    if tokens[at + 2] != "BY":
                        raise Unreadable("DO n BY m expected")
                    across, up = int(tokens[at + 1]), int(tokens[at + 3])
                if "STEP" in tokens:
                    at = tokens.index("STEP")
                    step_x, step_y = int(tokens[at + 1]), int(tokens[at + 2])
                layout.rows.append((x, y, across, up, step_x, step_y))
            elif keyword == "TRACKS":
                axis, start = tokens[1], int(tokens[2])
                if axis not in ("X", "Y") or tokens[3] != "DO" or tokens[5] != "STEP" or "LAYER" not in tokens:
                    raise Unreadable("TRACKS X|Y start DO n STEP s LAYER expected")
                count, step = int(tokens[4]), int(tokens[6])
                coordinates = start + step * np.arange(count, dtype=np.int64)
                for layer in tokens[tokens.index("LAYER") + 1:]:
                    layout.tracks.setdefault((layer, axis), []).append(coordinates)
            elif keyword == "GCELLGRID":
                axis = tokens[1]
                if axis not in ("X", "Y") or tokens[3] != "DO" or tokens[5] != "STEP":
                    raise Unreadable("GCELLGRID X|Y start DO n STEP s expected")
                count, step = int(tokens[4]), int(tokens[6])
                if count > layout.gcells.get(axis, (0, 0, 0))[1]:
                    layout.gcells[axis] = (int(tokens[2]), count, step)
            elif keyword not in DEF_IGNORED:
                raise Unreadable(f"unknown statement {keyword}")
        except (Unreadable, ValueError, IndexError) as error:
            reason = str(error) if isinstance(error, Unreadable) else "cannot read the statement"
            garbled(errors, path, number, " ".join(tokens[:10]), reason)
    if section:
        garbled(errors, path, "end", "", f"section {section} is not closed")
    elif not ended:
        garbled(errors, path, "end", "", "no END DESIGN")
    if layout.units is None:
        garbled(errors, path, "end", "", "no UNITS DISTANCE MICRONS")
    if layout.die is None:
        garbled(errors, path, "end", "", "no DIEAREA")
    if not layout.rows:
        garbled(errors, path, "end", "", "no ROW")
    return layout


# global routes, pins and paths

def read_segments(path, layer_index, errors):
    names = []
    wires = []
    vias = []
    state = "name"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if state == "inside":
                if text == ")":
                    state = "name"
                    continue
                fields = text.split()
                try:
                    if len(fields) != 6:
                        raise ValueError
                    x1, y1, x2, y2 = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])
                    lower, upper = layer_index[fields[2]], layer_index[fields[5]]
                except (ValueError, KeyError):
                    garbled(errors, path, number, text, "cannot read the segment")
                    continue
                net = len(names) - 1
                if lower == upper:
                    if x1 != x2 and y1 != y2:
                        garbled(errors, path, number, text, "the wire is neither horizontal nor vertical")
                    elif x1 != x2 or y1 != y2:
                        wires.append((net, lower, x1, y1, x2, y2))
                elif x1 != x2 or y1 != y2:
                    garbled(errors, path, number, text, "the via joins two positions")
                else:
                    vias.append((net, x1, y1))
            elif state == "name":
                if len(text.split()) != 1 or text in ("(", ")"):
                    garbled(errors, path, number, text, "net name expected")
                    continue
                names.append(net_name(text))
                state = "open"
            elif text == "(":
                state = "inside"
            else:
                garbled(errors, path, number, text, "'(' expected")
                state = "name"
    if state != "name":
        garbled(errors, path, "end", "", f"the file ends inside net {names[-1]}")
    if not names:
        garbled(errors, path, "end", "", "no global routes")
    wires = np.array(wires, dtype=np.int64).reshape(-1, 6)
    vias = np.array(vias, dtype=np.int64).reshape(-1, 3)
    return names, wires, vias


def read_pins(path, errors):
    pins = {}
    units = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if units is None:
                if len(fields) == 2 and fields[0] == "units" and fields[1].isdigit():
                    units = int(fields[1])
                else:
                    garbled(errors, path, number, line, "'units N' expected")
                    units = 0
                continue
            try:
                if len(fields) < 4 or len(fields) % 2 or fields[1] not in ("SIGNAL", "CLOCK"):
                    raise ValueError
                numbers = [int(value) for value in fields[2:]]
            except ValueError:
                garbled(errors, path, number, line, "cannot read the net's pins")
                continue
            name = net_name(fields[0])
            if name in pins:
                garbled(errors, path, number, line, "the net is listed twice")
            pins[name] = (fields[1], list(zip(numbers[0::2], numbers[1::2])))
    if units is None:
        garbled(errors, path, "end", "", "the file is empty")
    return units, pins


def read_paths(path, errors):
    paths = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = TCL_WORD.findall(line)
            if not words:
                continue
            try:
                if len(words) < 2:
                    raise ValueError
                slack = float(words[1])
            except ValueError:
                garbled(errors, path, number, line, "endpoint, slack and nets expected")
                continue
            nets = list(dict.fromkeys(net_name(word) for word in words[2:]))
            paths.append((net_name(words[0]), slack, nets))
    if not paths:
        garbled(errors, path, "end", "", "no endpoints")
    return paths


# geometry

def place(box, macro, x, y, orientation, units):
    # box in um relative to the lower left corner of the macro, placed as the DEF places the macro
    width, height = (round(value * units) for value in macro.size)
    moved = []
    for px, py in ((round(box[0] * units), round(box[1] * units)), (round(box[2] * units), round(box[3] * units))):
        if orientation == "N":
            moved.append((px, py))
        elif orientation == "S":
            moved.append((width - px, height - py))
        elif orientation == "FN":
            moved.append((width - px, py))
        elif orientation == "FS":
            moved.append((px, height - py))
        elif orientation == "W":
            moved.append((height - py, px))
        elif orientation == "E":
            moved.append((py, width - px))
        elif orientation == "FE":
            moved.append((py, px))
        else:
            moved.append((height - py, width - px))
    xs = [point[0] + x for point in moved]
    ys = [point[1] + y for point in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def obstructions(macro, layer, x, y, orientation, units):
    offset = macro.origin + macro.origin
    return [place(tuple(value + shift for value, shift in zip(box, offset)), macro, x, y, orientation, units)
            for box in macro.obstructions.get(layer, [])]


def outline(macro, x, y, orientation, units):
    return place((0.0, 0.0) + macro.size, macro, x, y, orientation, units)


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def subtract(area, holes):
    xs = sorted({area[0], area[2]} | {min(max(value, area[0]), area[2]) for hole in holes for value in hole[0::2]})
    ys = sorted({area[1], area[3]} | {min(max(value, area[1]), area[3]) for hole in holes for value in hole[1::2]})
    strips = []
    for y0, y1 in zip(ys, ys[1:]):
        cells = []
        for x0, x1 in zip(xs, xs[1:]):
            covered = any(hole[0] <= x0 and x1 <= hole[2] and hole[1] <= y0 and y1 <= hole[3] for hole in holes)
            if covered:
                continue
            if cells and cells[-1][2] == x0:
                cells[-1] = (cells[-1][0], y0, x1, y1)
            else:
                cells.append((x0, y0, x1, y1))
        strips.extend(cells)
    merged = []
    for box in strips:
        for index, other in enumerate(merged):
            if other[0] == box[0] and other[2] == box[2] and other[3] == box[1]:
                merged[index] = (other[0], other[1], other[2], box[3])
                break
        else:
            merged.append(box)
    return merged


def core_area(layout):
    levels = sorted({row[1] for row in layout.rows})
    gaps = [upper - lower for lower, upper in zip(levels, levels[1:]) if upper > lower]
    if not gaps:
        raise Unreadable("the DEF has a single row level, so the row height cannot be read")
    height = min(gaps)
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[0] + row[2] * row[4] for row in layout.rows),
            max(row[1] + (row[3] - 1) * row[5] for row in layout.rows) + height)


def derive_regions(level, core, srams, slices, units):
    x0, y0, x1, y1 = core
    row = bounding(srams)
    if level == "mmu_top":
        column = bounding(slices)
        regions = [
            [(x0, y0, column[0], y1)],
            slices,
            subtract((column[0], y0, column[2], y1), slices),
            [(column[2], y0, row[0], y1)],
            srams,
            subtract(row, srams),
            [(row[2], row[1], x1, row[3])],
            [(row[0], row[3], x1, y1)],
            [(row[0], y0, x1, row[1])],
        ]
        names = TOP_REGIONS
    else:
        regions = [
            srams,
            subtract(row, srams),
            [(x0, row[1], row[0], row[3])],
            [(row[2], row[1], x1, row[3])],
            [(x0, row[3], x1, y1)],
            [(x0, y0, x1, row[1])],
        ]
        names = SLICE_REGIONS
    for name, boxes in zip(names, regions):
        for box in boxes:
            if box[0] > box[2] or box[1] > box[3]:
                raise Unreadable(f"region {name} is inverted: {format_box(box, units)}")
    return [(name, [box for box in boxes if box[0] < box[2] and box[1] < box[3]])
            for name, boxes in zip(names, regions)]


def stretch(regions, core, die):
    # core edges move out to the die edge, so that the outermost gcell centres fall in a region
    stretched = []
    for name, boxes in regions:
        moved = []
        for box in boxes:
            moved.append((die[0] if box[0] == core[0] else box[0], die[1] if box[1] == core[1] else box[1],
                          die[2] if box[2] == core[2] else box[2], die[3] if box[3] == core[3] else box[3]))
        stretched.append((name, moved))
    return stretched


def check_cover(regions, die, units):
    boxes = [(name, box) for name, owned in regions for box in owned]
    for name, box in boxes:
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            raise Unreadable(f"region {name} leaves the die: {format_box(box, units)}")
    xs = sorted({die[0], die[2]} | {value for _, box in boxes for value in box[0::2]})
    ys = sorted({die[1], die[3]} | {value for _, box in boxes for value in box[1::2]})
    cover = np.zeros((len(ys) - 1, len(xs) - 1), dtype=np.int32)
    for _, box in boxes:
        cover[ys.index(box[1]):ys.index(box[3]), xs.index(box[0]):xs.index(box[2])] += 1
    wrong = np.argwhere(cover != 1)
    if len(wrong):
        row, column = wrong[0]
        cell = (xs[column], ys[row], xs[column + 1], ys[row + 1])
        state = "in no region" if cover[row, column] == 0 else f"covered {cover[row, column]} times"
        raise Unreadable(f"the regions do not cover the core exactly: {format_box(cell, units)} is {state}")


def format_box(box, units):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value / units for value in box))


def inside(values, low, high, top):
    return (values >= low) & ((values < high) | ((high == top) & (values <= high)))


# tracks

class Tracks:
    def __init__(self, name, vertical, coordinates, pitch, blocked):
        self.name = name
        self.vertical = vertical
        self.coordinates = coordinates
        self.pitch = pitch
        self.track, self.start, self.end = blocked


def merge_intervals(track, start, end, span):
    if not len(track):
        return track, start, end
    key_start = track * span + start
    key_end = track * span + end
    order = np.argsort(key_start, kind="stable")
    key_start, key_end, track = key_start[order], key_end[order], track[order]
    reach = np.maximum.accumulate(key_end)
    opens = np.ones(len(track), dtype=bool)
    opens[1:] = key_start[1:] > reach[:-1]
    first = np.flatnonzero(opens)
    last = np.append(first[1:] - 1, len(track) - 1)
    base = track[first] * span
    return track[first], key_start[first] - base, reach[last] - base


def build_tracks(name, layer, layout, macros, placed, die):
    vertical = layer.direction == "VERTICAL"
    axis = "X" if vertical else "Y"
    if (name, axis) not in layout.tracks:
        raise Unreadable(f"the DEF has no TRACKS {axis} for layer {name}, the preferred direction of the layer")
    coordinates = np.unique(np.concatenate(layout.tracks[(name, axis)]))
    low, high = (die[0], die[2]) if vertical else (die[1], die[3])
    coordinates = coordinates[(coordinates >= low) & (coordinates <= high)]
    if layer.pitch:
        pitch = round((layer.pitch[0] if vertical or len(layer.pitch) == 1 else layer.pitch[1]) * layout.units)
    elif len(coordinates) > 1:
        pitch = int(np.diff(coordinates).min())
    else:
        raise Unreadable(f"layer {name} has no pitch")

    rectangles = []
    for macro, x, y, orientation in placed:
        rectangles.extend(obstructions(macro, name, x, y, orientation, layout.units))
    half = pitch / 2
    for box in layout.straps.get(name, []):
        if vertical:
            rectangles.append((box[0] - half, box[1], box[2] + half, box[3]))
        else:
            rectangles.append((box[0], box[1] - half, box[2], box[3] + half))
    along_low, along_high = (die[1], die[3]) if vertical else (die[0], die[2])
    boxes = np.array(rectangles, dtype=float).reshape(-1, 4)
    if vertical:
        across, along = boxes[:, [0, 2]], boxes[:, [1, 3]]
    else:
        across, along = boxes[:, [1, 3]], boxes[:, [0, 2]]
    first = np.searchsorted(coordinates, across[:, 0], side="left")
    last = np.searchsorted(coordinates, across[:, 1], side="right")
    counts = np.maximum(last - first, 0)
    owner = np.repeat(np.arange(len(boxes)), counts)
    offsets = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    track = np.repeat(first, counts) + offsets
    start = np.clip(along[owner, 0], along_low, along_high)
    end = np.clip(along[owner, 1], along_low, along_high)
    keep = end > start
    span = float(2 * (along_high - along_low + 1))
    track, start, end = merge_intervals(track[keep].astype(float), start[keep] - along_low, end[keep] - along_low,
                                        span)
    return Tracks(name, vertical, coordinates, pitch, (track.astype(np.int64), start + along_low, end + along_low))


def free_length(tracks, box, die):
    if tracks.vertical:
        low, high, top, along = box[0], box[2], die[2], (box[1], box[3])
    else:
        low, high, top, along = box[1], box[3], die[3], (box[0], box[2])
    chosen = inside(tracks.coordinates, low, high, top)
    total = chosen.sum() * float(along[1] - along[0])
    hit = chosen[tracks.track]
    overlap = np.minimum(tracks.end[hit], along[1]) - np.maximum(tracks.start[hit], along[0])
    return total - np.clip(overlap, 0, None).sum()


# bins

class Grid:
    def __init__(self, layout, die):
        self.die = die
        sizes = []
        for axis, low, high in (("X", die[0], die[2]), ("Y", die[1], die[3])):
            origin, _, step = layout.gcells.get(axis, (low, 0, 0))
            if step:
                size = step * max(1, round(2 * layout.units / step))
            else:
                size = 2 * layout.units
            origin = min(origin, low)
            sizes.append((origin, size, int(np.ceil((high - origin) / size))))
        (self.x0, self.width, self.columns), (self.y0, self.height, self.rows) = sizes

    def spread(self, vertical, cross, start, end):
        # lengths of [start, end] on each bin along the track, as a (rows, columns) map
        if vertical:
            origin, size, count = self.y0, self.height, self.rows
            cross_bins = np.clip(((cross - self.x0) // self.width).astype(np.int64), 0, self.columns - 1)
            lanes = self.columns
        else:
            origin, size, count = self.x0, self.width, self.columns
            cross_bins = np.clip(((cross - self.y0) // self.height).astype(np.int64), 0, self.rows - 1)
            lanes = self.rows
        grid = np.zeros((lanes, count))
        first = np.clip(((start - origin) // size).astype(np.int64), 0, count - 1)
        last = np.clip(((end - origin) // size).astype(np.int64), 0, count - 1)
        same = first == last
        np.add.at(grid, (cross_bins[same], first[same]), (end - start)[same])
        apart = ~same
        np.add.at(grid, (cross_bins[apart], first[apart]), origin + (first[apart] + 1) * size - start[apart])
        np.add.at(grid, (cross_bins[apart], last[apart]), end[apart] - (origin + last[apart] * size))
        middle = last - first > 1
        steps = np.zeros((lanes, count + 1))
        np.add.at(steps, (cross_bins[middle], first[middle] + 1), size)
        np.add.at(steps, (cross_bins[middle], last[middle]), -size)
        grid += np.cumsum(steps, axis=1)[:, :count]
        return grid.T if vertical else grid

    def free(self, tracks):
        die = self.die
        if tracks.vertical:
            edges = np.clip(self.y0 + self.height * np.arange(self.rows + 1), die[1], die[3])
            lanes = np.bincount(np.clip((tracks.coordinates - self.x0) // self.width, 0, self.columns - 1),
                                minlength=self.columns)
            total = np.outer(np.diff(edges), lanes)
        else:
            edges = np.clip(self.x0 + self.width * np.arange(self.columns + 1), die[0], die[2])
            lanes = np.bincount(np.clip((tracks.coordinates - self.y0) // self.height, 0, self.rows - 1),
                                minlength=self.rows)
            total = np.outer(lanes, np.diff(edges))
        cross = tracks.coordinates[tracks.track].astype(float)
        return total - self.spread(tracks.vertical, cross, tracks.start, tracks.end)

    def centres(self):
        xs = self.x0 + self.width * (np.arange(self.columns) + 0.5)
        ys = self.y0 + self.height * (np.arange(self.rows) + 0.5)
        return np.meshgrid(xs, ys)


# trees

def spanning_tree(points):
    xs = np.array([point[0] for point in points], dtype=float)
    ys = np.array([point[1] for point in points], dtype=float)
    distance = np.abs(xs - xs[0]) + np.abs(ys - ys[0])
    joined = np.zeros(len(points), dtype=bool)
    joined[0] = True
    total = 0.0
    for _ in range(len(points) - 1):
        distance[joined] = np.inf
        best = int(np.argmin(distance))
        total += distance[best]
        joined[best] = True
        distance = np.minimum(distance, np.abs(xs - xs[best]) + np.abs(ys - ys[best]))
    return total


def half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# output

def table(headers, rows, left=(0,)):
    cells = [[str(value) for value in headers]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = []
    for number, row in enumerate(cells):
        parts = [value.ljust(width) if column in left else value.rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(parts).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def percent(wire, free):
    if free > 0:
        return f"{100 * wire / free:.1f}"
    return "-" if wire == 0 else "no tracks"


GLYPHS = {
    "0": ".###./#...#/#..##/#.#.#/##..#/#...#/.###.",
    "1": "..#../.##../..#../..#../..#../..#../.###.",
    "2": ".###./#...#/....#/...#./..#../.#.../#####",
    "3": "####./....#/....#/.###./....#/....#/####.",
    "4": "...#./..##./.#.#./#..#./#####/...#./...#.",
    "5": "#####/#..../####./....#/....#/#...#/.###.",
    "6": "..##./.#.../#..../####./#...#/#...#/.###.",
    "7": "#####/....#/...#./..#../.#.../.#.../.#...",
    "8": ".###./#...#/#...#/.###./#...#/#...#/.###.",
    "9": ".###./#...#/#...#/.####/....#/...#./.##..",
    "%": "##.../##..#/...#./..#../.#.../#..##/...##",
    ">": "#..../.#.../..#../...#./..#../.#.../#....",
    "-": "...../...../...../#####/...../...../.....",
    ".": "...../...../...../...../...../.##../.##..",
    " ": "...../...../...../...../...../...../.....",
    "A": ".###./#...#/#...#/#####/#...#/#...#/#...#",
    "B": "####./#...#/#...#/####./#...#/#...#/####.",
    "C": ".###./#...#/#..../#..../#..../#...#/.###.",
    "I": ".###./..#../..#../..#../..#../..#../.###.",
    "K": "#...#/#..#./#.#../##.../#.#../#..#./#...#",
    "M": "#...#/##.##/#.#.#/#.#.#/#...#/#...#/#...#",
    "N": "#...#/##..#/#.#.#/#..##/#...#/#...#/#...#",
    "O": ".###./#...#/#...#/#...#/#...#/#...#/.###.",
    "R": "####./#...#/#...#/####./#.#../#..#./#...#",
    "S": ".####/#..../#..../.###./....#/....#/####.",
    "T": "#####/..#../..#../..#../..#../..#../..#..",
    "U": "#...#/#...#/#...#/#...#/#...#/#...#/.###.",
}


def draw_text(pixels, text, left, top, colour, scale=2):
    for character in text.upper():
        for row, marks in enumerate(GLYPHS.get(character, GLYPHS[" "]).split("/")):
            for column, mark in enumerate(marks):
                if mark == "#":
                    y, x = top + row * scale, left + column * scale
                    pixels[y:y + scale, x:x + scale] = colour
        left += 6 * scale


RAMP = [(0.0, (25, 30, 90)), (0.25, (35, 105, 205)), (0.5, (45, 180, 110)), (0.75, (240, 205, 45)),
        (1.0, (210, 35, 30))]
OVER_FULL = (255, 70, 255)
NO_TRACKS = (105, 105, 105)
WHITE = (255, 255, 255)
BACKGROUND = (20, 20, 20)


def colours(usage):
    stops = [stop for stop, _ in RAMP]
    clipped = np.clip(usage, 0, 1)
    result = np.stack([np.interp(clipped, stops, [colour[channel] for _, colour in RAMP]) for channel in range(3)],
                      axis=-1).astype(np.uint8)
    result[usage > 1] = OVER_FULL
    return result


def write_png(path, pixels, title):
    height, width, _ = pixels.shape
    raw = np.zeros((height, width * 3 + 1), dtype=np.uint8)
    raw[:, 1:] = pixels.reshape(height, -1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"tEXt", b"Title\0" + title.encode("latin-1", "replace"))
                     + chunk(b"IDAT", zlib.compress(raw.tobytes(), 6)) + chunk(b"IEND", b""))


def draw_map(path, grid, wire, free, outlines, label, title, units):
    scale = max(4, round(3.5 * grid.width / units))
    usage = np.where(free > 0, wire / np.where(free > 0, free, 1), 0.0)
    cells = colours(usage)
    cells[(free <= 0) & (wire <= 0)] = NO_TRACKS
    cells[(free <= 0) & (wire > 0)] = OVER_FULL
    cells = cells[::-1]
    picture = np.repeat(np.repeat(cells, scale, axis=0), scale, axis=1)
    height, width, _ = picture.shape
    top = grid.y0 + grid.rows * grid.height

    for box in outlines:
        x0 = int(round((box[0] - grid.x0) / grid.width * scale))
        x1 = int(round((box[2] - grid.x0) / grid.width * scale)) - 1
        y0 = int(round((top - box[3]) / grid.height * scale))
        y1 = int(round((top - box[1]) / grid.height * scale)) - 1
        x0, x1 = max(x0, 0), min(x1, width - 1)
        y0, y1 = max(y0, 0), min(y1, height - 1)
        picture[y0:y1 + 1, [x0, x1]] = WHITE
        picture[[y0, y1], x0:x1 + 1] = WHITE

    legend = np.zeros((56, max(width, 720), 3), dtype=np.uint8)
    legend[:] = BACKGROUND
    bar = 300
    legend[6:20, 10:10 + bar] = colours(np.linspace(0, 1, bar))[None, :, :]
    for value in (0, 25, 50, 75, 100):
        x = 10 + round(value / 100 * (bar - 1))
        legend[20:24, x] = WHITE
        text = f"{value}%" if value == 100 else str(value)
        draw_text(legend, text, max(4, x - len(text) * 6), 28, WHITE)
    legend[6:20, 380:400] = OVER_FULL
    draw_text(legend, ">100%", 360, 28, WHITE)
    legend[6:20, 490:510] = NO_TRACKS
    draw_text(legend, "NO TRACKS", 446, 28, WHITE)
    bin_text = f"BIN {grid.width / units:.2f} UM"
    draw_text(legend, label, legend.shape[1] - len(label) * 12 - 10, 8, WHITE)
    draw_text(legend, bin_text, legend.shape[1] - len(bin_text) * 12 - 10, 28, WHITE)
    if legend.shape[1] > width:
        padded = np.zeros((height, legend.shape[1], 3), dtype=np.uint8)
        padded[:] = BACKGROUND
        padded[:, :width] = picture
        picture = padded
    write_png(path, np.concatenate([picture, legend]), f"{title}, {label}")


# survey

def main():
    parser = Parser(description="Congestion and detours of a stage's global routes.")
    parser.add_argument("--level", required=True, choices=["mmu_top", "mmu_slice"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--title")
    parser.add_argument("--min-tree", type=float, default=20.0)
    parser.add_argument("--min-ratio", type=float, default=1.3)
    parser.add_argument("--min-excess", type=float, default=10.0)
    parser.add_argument("--worst", type=int, default=2000)
    arguments = parser.parse_args()
    started = time.monotonic()
    title = arguments.title or f"{arguments.level} global route"

    errors = {}
    inputs = [arguments.def_path, arguments.segments, arguments.pins, arguments.paths] + arguments.lef
    missing = [path for path in inputs if not os.path.isfile(path)]
    for path in missing:
        errors[path] = [f"{path} is missing"]

    layers, macros = {}, {}
    for path in arguments.lef:
        if path not in missing:
            read_lef(path, layers, macros, errors)
    routing = [name for name, layer in layers.items() if layer.kind == "ROUTING"]
    layer_index = {name: index for index, name in enumerate(routing)}
    layout = read_def(arguments.def_path, errors) if arguments.def_path not in missing else None
    names, wires, vias = read_segments(arguments.segments, layer_index, errors) \
        if arguments.segments not in missing else (None, None, None)
    units, pins = read_pins(arguments.pins, errors) if arguments.pins not in missing else (None, None)
    paths = read_paths(arguments.paths, errors) if arguments.paths not in missing else None

    if paths is not None and None not in (layout, names, pins):
        known = set(names) | set(pins) | layout.nets
        unknown = list(dict.fromkeys(net for _, _, nets in paths for net in nets if net not in known))
        if unknown:
            errors.setdefault(arguments.paths, []).append(
                f"{arguments.paths}: nets in no other input ({len(unknown)}): " + " ".join(unknown[:10]))
    if errors:
        for path, messages in errors.items():
            for message in messages[:ERRORS_PER_FILE]:
                print(f"SURVEY FAIL {message}")
            if len(messages) > ERRORS_PER_FILE:
                print(f"SURVEY FAIL {path}: {len(messages) - ERRORS_PER_FILE} more lines cannot be read")
        return 1

    try:
        report = survey(arguments, title, layers, macros, routing, layout, names, wires, vias, units, pins, paths)
    except Unreadable as error:
        print(f"SURVEY FAIL {error}")
        return 1
    print(report)
    print(f"run time {time.monotonic() - started:.1f} s")
    print(f"SURVEY DONE {arguments.level}")
    return 0


def survey(arguments, title, layers, macros, routing, layout, names, wires, vias, units, pins, paths):
    level = arguments.level
    dbu = layout.units
    layer_index = {name: index for index, name in enumerate(routing)}
    if units != dbu:
        raise Unreadable(f"{arguments.pins} is in {units} units per um, the DEF in {dbu}")
    die = layout.die
    core = core_area(layout)

    # macros and regions
    placed, srams, slices, outlines = [], [], [], []
    for name, master, x, y, orientation in layout.components:
        wanted = master.startswith(SRAM_PREFIX) or master == PARTITION
        if master not in macros:
            if wanted:
                raise Unreadable(f"no LEF of {master} (instance {name}) among the LEF files")
            continue
        if x is None:
            raise Unreadable(f"macro {name} ({master}) is not placed")
        macro = macros[master]
        if macro.size is None:
            raise Unreadable(f"the LEF of {master} has no SIZE")
        placed.append((macro, x, y, orientation))
        box = outline(macro, x, y, orientation, dbu)
        outlines.append(box)
        if master.startswith(SRAM_PREFIX):
            srams.append(box)
        elif master == PARTITION:
            slices.append(box)
    if not srams:
        raise Unreadable(f"the DEF has no SRAM ({SRAM_PREFIX}*)")
    if level == "mmu_top" and not slices:
        raise Unreadable(f"the DEF has no partition ({PARTITION})")
    regions = stretch(derive_regions(level, core, srams, slices, dbu), core, die)
    check_cover(regions, die, dbu)

    for name in arguments.layers:
        if name not in layers or layers[name].kind != "ROUTING" or layers[name].direction not in ("VERTICAL",
                                                                                                  "HORIZONTAL"):
            raise Unreadable(f"layer {name} is no routing layer with a direction in the technology LEF")
    tracks = {name: build_tracks(name, layers[name], layout, macros, placed, die) for name in arguments.layers}

    # wires by layer, region and net
    net = wires[:, 0]
    layer = wires[:, 1]
    vertical = wires[:, 2] == wires[:, 4]
    cross = np.where(vertical, wires[:, 2], wires[:, 3]).astype(float)
    start = np.where(vertical, np.minimum(wires[:, 3], wires[:, 5]), np.minimum(wires[:, 2], wires[:, 4]))
    end = np.where(vertical, np.maximum(wires[:, 3], wires[:, 5]), np.maximum(wires[:, 2], wires[:, 4]))
    start, end = start.astype(float), end.astype(float)
    length = end - start
    outside = (cross < np.where(vertical, die[0], die[1])) | (cross > np.where(vertical, die[2], die[3])) | \
        (start < np.where(vertical, die[1], die[0])) | (end > np.where(vertical, die[3], die[2]))
    if outside.any():
        raise Unreadable(f"{outside.sum()} wires of {arguments.segments} leave the die")

    region_count = len(regions)
    layer_count = len(routing)
    net_count = len(names)
    region_layer = np.zeros((region_count, layer_count))
    net_region = np.zeros(net_count * region_count)
    region_vias = np.zeros(region_count, dtype=np.int64)
    for number, (_, boxes) in enumerate(regions):
        for box in boxes:
            cross_low = np.where(vertical, box[0], box[1])
            cross_high = np.where(vertical, box[2], box[3])
            top = np.where(vertical, die[2], die[3])
            member = inside(cross, cross_low, cross_high, top)
            along_low = np.where(vertical, box[1], box[0])
            along_high = np.where(vertical, box[3], box[2])
            overlap = np.clip(np.minimum(end, along_high) - np.maximum(start, along_low), 0, None) * member
            region_layer[number] += np.bincount(layer, weights=overlap, minlength=layer_count)
            net_region += np.bincount(net * region_count + number, weights=overlap, minlength=net_count * region_count)
            region_vias[number] += np.count_nonzero(inside(vias[:, 1], box[0], box[2], die[2])
                                                    & inside(vias[:, 2], box[1], box[3], die[3]))
    net_region = net_region.reshape(net_count, region_count)
    if abs(region_layer.sum() - length.sum()) > 1e-6 * max(length.sum(), 1) or region_vias.sum() != len(vias):
        raise Unreadable("some wires or vias fall in no region or in two")
    net_layer = np.bincount(net * layer_count + layer, weights=length,
                            minlength=net_count * layer_count).reshape(net_count, layer_count)
    net_length = net_layer.sum(axis=1)

    # free tracks
    region_free = np.array([[sum(free_length(tracks[name], box, die) for box in boxes) for name in arguments.layers]
                            for _, boxes in regions])
    survey_columns = [layer_index[name] for name in arguments.layers]
    region_wire = region_layer[:, survey_columns]

    grid = Grid(layout, die)
    wire_maps, free_maps = {}, {}
    for name in arguments.layers:
        chosen = layer == layer_index[name]
        wire_maps[name] = grid.spread(tracks[name].vertical, cross[chosen], start[chosen], end[chosen])
        free_maps[name] = grid.free(tracks[name])
    wire_sum = sum(wire_maps.values())
    free_sum = sum(free_maps.values())

    os.makedirs(arguments.out, exist_ok=True)
    lines = congestion_report(arguments, title, layout, core, regions, region_wire, region_free, region_vias, tracks,
                              grid, wire_maps, free_maps, wire_sum, free_sum)
    with open(os.path.join(arguments.out, "congestion.txt"), "w") as stream:
        stream.write(lines)

    bin_text = f"bins of {grid.width / dbu:.2f} x {grid.height / dbu:.2f} um"
    draw_map(os.path.join(arguments.out, "congestion.png"), grid, wire_sum, free_sum, outlines,
             f"{arguments.layers[0]}-{arguments.layers[-1]}", f"{title}, {bin_text}", dbu)
    for name in ("M3", "M5", "M7", "M4", "M6"):
        if name in tracks:
            draw_map(os.path.join(arguments.out, f"congestion_{name}.png"), grid, wire_maps[name], free_maps[name],
                     outlines, name, f"{title}, {bin_text}", dbu)

    detour_text, endpoint_text, listed = detour_reports(arguments, title, routing, regions, names, pins, paths,
                                                        net_layer, net_length, net_region, dbu)
    with open(os.path.join(arguments.out, "detours.txt"), "w") as stream:
        stream.write(detour_text)
    with open(os.path.join(arguments.out, "endpoints.txt"), "w") as stream:
        stream.write(endpoint_text)
    with open(os.path.join(arguments.out, "detours.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        used = [index for index in range(layer_count) if net_layer[:, index].any()]
        writer.writerow(["net", "type", "pins", "tree_um", "tree", "gr_um", "excess_um", "ratio"]
                        + [f"{routing[index]}_um" for index in used]
                        + ["regions", "worst_endpoints", "worst_slack_ps", "endpoints"])
        for row in listed:
            writer.writerow([row["name"], row["type"], row["pins"], f"{row['tree']:.2f}", row["kind"],
                             f"{row['length']:.2f}", f"{row['excess']:.2f}", f"{row['ratio']:.2f}"]
                            + [f"{net_layer[row['index'], index] / dbu:.2f}" for index in used]
                            + [";".join(f"{name}={value:.1f}" for name, value in row["regions"]),
                               row["endpoints"], "" if row["slack"] is None else f"{row['slack']:.1f}",
                               ";".join(row["names"])])

    totals = region_wire.sum(axis=0) / np.maximum(region_free.sum(axis=0), 1) * 100
    summary = [f"{title}: {len(names)} routed nets, {len(wires)} wires, {len(vias)} vias, {bin_text}",
               "usage " + ", ".join(f"{name} {value:.1f}%" for name, value in zip(arguments.layers, totals)),
               f"detours listed: {len(listed)}, written to {arguments.out}"]
    return "\n".join(summary)


def congestion_report(arguments, title, layout, core, regions, region_wire, region_free, region_vias, tracks, grid,
                      wire_maps, free_maps, wire_sum, free_sum):
    dbu = layout.units
    um = float(dbu)
    text = [f"{title}: global-route usage by region and layer\n\n"]
    text.append(f"Core {format_box(core, dbu)} um, from the bounding box of the DEF rows. "
                f"Die {format_box(layout.die, dbu)} um. Regions that reach a core edge are stretched to the die "
                "edge, so that the outermost gcells belong to a region. The regions cover the die without overlap."
                "\n\n")
    text.append("Free track length is the length of the DEF tracks of the layer's preferred direction inside the "
                "region, less the parts under the obstructions of a macro on that layer and the parts within half a "
                "pitch of a supply shape of that layer (every SPECIALNETS wire and rectangle, vias left out).\n\n")
    text.append(table(["layer", "direction", "pitch um", "tracks"],
                      [[name, "vertical" if item.vertical else "horizontal", f"{item.pitch / um:.3f}",
                        len(item.coordinates)] for name, item in tracks.items()]) + "\n")

    rows = []
    for (name, boxes), vias in zip(regions, region_vias):
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / um / um
        rows.append([name, len(boxes), f"{area:.0f}", vias, f"{vias / area:.2f}" if area else "-",
                     "; ".join(format_box(box, dbu) for box in boxes[:3]) + (" ..." if len(boxes) > 3 else "")])
    text.append(table(["region", "boxes", "area um2", "vias", "vias/um2", "boxes (um)"], rows, left=(0, 5)))
    text.append("\n")

    rows = []
    for number, (name, _) in enumerate(regions):
        rows.append([name] + [percent(region_wire[number, column], region_free[number, column])
                              for column in range(len(arguments.layers))]
                    + [percent(region_wire[number].sum(), region_free[number].sum())])
    rows.append(["total"] + [percent(region_wire[:, column].sum(), region_free[:, column].sum())
                             for column in range(len(arguments.layers))]
                + [percent(region_wire.sum(), region_free.sum())])
    text.append("Usage in percent (wire length over free track length). A region without free tracks on a layer reads "
                "'no tracks' where wires still reach into it, such as the pin access of a macro, and '-' where none do."
                "\n\n")
    text.append(table(["region"] + arguments.layers + ["all"], rows))
    text.append("\n")

    for column, layer in enumerate(arguments.layers):
        rows = []
        for number, (name, _) in enumerate(regions):
            rows.append([name, f"{region_wire[number, column] / um:.0f}", f"{region_free[number, column] / um:.0f}",
                         percent(region_wire[number, column], region_free[number, column])])
        rows.append(["total", f"{region_wire[:, column].sum() / um:.0f}", f"{region_free[:, column].sum() / um:.0f}",
                     percent(region_wire[:, column].sum(), region_free[:, column].sum())])
        text.append(f"{layer}\n\n")
        text.append(table(["region", "wire um", "free track um", "usage %"], rows))
        text.append("\n")

    usage = np.where(free_sum > 0, wire_sum / np.where(free_sum > 0, free_sum, 1), -1.0)
    order = np.argsort(-usage, axis=None, kind="stable")[:20]
    xs, ys = grid.centres()
    rows = []
    for flat in order:
        row, column = divmod(int(flat), grid.columns)
        x, y = xs[row, column], ys[row, column]
        inner_x, inner_y = min(x, layout.die[2]), min(y, layout.die[3])
        region = next(name for name, boxes in regions
                      if any(box[0] <= inner_x <= box[2] and box[1] <= inner_y <= box[3] for box in boxes))
        rows.append([f"{x / um:.1f}", f"{y / um:.1f}", region, f"{usage[row, column] * 100:.1f}"]
                    + [percent(wire_maps[name][row, column], free_maps[name][row, column])
                       for name in arguments.layers])
    text.append(f"Worst bins ({grid.width / um:.2f} x {grid.height / um:.2f} um, centres in um), usage in percent\n\n")
    text.append(table(["x", "y", "region", "all"] + arguments.layers, rows, left=(2,)))
    return "".join(text)


def detour_reports(arguments, title, routing, regions, names, pins, paths, net_layer, net_length, net_region, dbu):
    um = float(dbu)
    index_of = {name: index for index, name in enumerate(names)}
    worst = sorted(paths, key=lambda path: path[1])[:arguments.worst]
    feeds = {}
    for endpoint, slack, nets in worst:
        for name in nets:
            feeds.setdefault(name, []).append((endpoint, slack))

    measured = {}
    for name, (kind, points) in pins.items():
        if len(points) <= 3:
            tree, method = half_perimeter(points), "HPWL"
        else:
            tree, method = spanning_tree(points), "RMST"
        tree /= um
        if tree < arguments.min_tree:
            continue
        index = index_of.get(name)
        length = net_length[index] / um if index is not None else 0.0
        spans = []
        if index is not None:
            spans = sorted(((regions[number][0], net_region[index, number] / um)
                            for number in range(len(regions)) if net_region[index, number] >= 0.05 * um),
                           key=lambda item: -item[1])
        endpoints = feeds.get(name, [])
        measured[name] = {"name": name, "type": kind, "pins": len(points), "tree": tree, "kind": method,
                          "length": length, "excess": length - tree, "ratio": length / tree, "index": index,
                          "regions": spans, "endpoints": len(endpoints),
                          "slack": min((slack for _, slack in endpoints), default=None),
                          "names": [endpoint for endpoint, _ in endpoints[:3]]}

    listed = sorted((row for row in measured.values() if row["ratio"] >= arguments.min_ratio
                     and row["excess"] >= arguments.min_excess and row["index"] is not None),
                    key=lambda row: -row["excess"])
    feeding = [row for row in listed if row["endpoints"]]
    used = [index for index in range(len(routing)) if net_layer[:, index].any()]

    text = [f"{title}: nets that global route sends round\n\n"]
    text.append(f"Nets with a shortest tree of {arguments.min_tree:g} um or more: {len(measured)} of {len(pins)}.\n")
    text.append(f"Listed (ratio {arguments.min_ratio:g} or more, excess {arguments.min_excess:g} um or more): "
                f"{len(listed)} nets, {sum(row['excess'] for row in listed):.0f} um of excess in all.\n")
    text.append(f"Listed nets on the worst paths of the {len(worst):,} latest endpoints: {len(feeding)}.\n")
    text.append("The shortest tree is the HPWL for 2 and 3 pins, which is the Steiner tree. For more pins it is the "
                "rectilinear spanning tree, an upper bound of the Steiner tree, so their excess is a lower bound. "
                "Lengths in um, slack in ps.\n\n")
    rows = []
    for row in listed:
        rows.append([row["name"], row["type"], row["pins"], f"{row['tree']:.1f}", row["kind"], f"{row['length']:.1f}",
                     f"{row['excess']:.1f}", f"{row['ratio']:.2f}"]
                    + [f"{net_layer[row['index'], index] / um:.1f}" for index in used]
                    + [", ".join(f"{name} {value:.1f}" for name, value in row["regions"]), row["endpoints"],
                       "-" if row["slack"] is None else f"{row['slack']:.1f}", " ".join(row["names"]) or "-"])
    headers = ["net", "type", "pins", "tree", "by", "GR", "excess", "ratio"] + [routing[index] for index in used]
    text.append(table(headers + ["regions", "endpoints", "worst slack", "first endpoints"], rows,
                      left=(0, 1, 4, 8 + len(used), 11 + len(used))))

    lines = [f"{title}: the 50 latest endpoints and the detours on their paths\n\n",
             f"Excess counts the nets with a shortest tree of {arguments.min_tree:g} um or more that run longer than "
             "it. Lengths in um, slack in ps.\n\n"]
    rows = []
    for endpoint, slack, nets in worst[:50]:
        total = sum(net_length[index_of[name]] for name in nets if name in index_of) / um
        detours = [measured[name] for name in nets if name in measured and measured[name]["excess"] > 0]
        largest = max(detours, key=lambda row: row["excess"], default=None)
        excess = sum(row["excess"] for row in detours)
        if largest:
            worst_detour = [largest["name"], f"{largest['excess']:.1f}",
                            ", ".join(f"{name} {value:.1f}" for name, value in largest["regions"])]
        else:
            worst_detour = ["-", "-", "-"]
        rows.append([endpoint, f"{slack:.1f}", len(nets), f"{total:.1f}", f"{excess:.1f}"] + worst_detour)
    lines.append(table(["endpoint", "slack", "nets", "GR", "excess", "largest detour", "excess", "its regions"], rows,
                       left=(0, 5, 7)))
    return "".join(text), "".join(lines), listed


if __name__ == "__main__":
    sys.exit(main())
