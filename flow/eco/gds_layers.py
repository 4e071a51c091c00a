"""Mask layers in which two GDS files of one top differ: the cost of a metal-only change.

Run with klayout -zz -r, with -rd before=, after=, names= (the kit's .lyp, for layer names) and out=.
Every instance of a cell (standard cells, fill, taps, blocks, macros) is compared by cell name and placement, and
every cell that either file defines by its own shapes: these are the base layers, and the script fails where they
differ. The top's own shapes and its via cells are then compared layer by layer, as the XOR of their merged regions,
one line a layer; -rd base_only=1 leaves that out. A file that can't be read fails.
"""
import re
import sys

import pya


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_layers: FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_names(path):
    names = {}
    if not path:
        return names
    with open(path) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def is_via(name):
    return name.startswith("VIA_")


def placements(layout, top):
    found = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if is_via(name):
            continue
        key = (name, str(inst.trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        found[key] = found.get(key, 0) + 1
    return found


def cell_shapes(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append((info.layer, info.datatype, str(shape)))
    return sorted(shapes)


def routing(layout, top, info):
    index = layout.find_layer(info)
    region = pya.Region()
    if index is None:
        return region
    iterator = pya.RecursiveShapeIterator(layout, top, index)
    iterator.unselect_all_cells()
    iterator.select_cells([c.cell_index() for c in layout.each_cell() if is_via(c.name) or c.cell_index() == top.cell_index()])
    region.insert(iterator)
    region.merge()
    return region


before, before_top = read(globals().get("before", ""))
after, after_top = read(globals().get("after", ""))
labels = layer_names(globals().get("names", ""))
lines = []
failed = False

if before_top.name != after_top.name:
    lines.append(f"FAIL top cell {before_top.name} against {after_top.name}")
    failed = True

old = placements(before, before_top)
new = placements(after, after_top)
moved = sum(abs(old.get(key, 0) - new.get(key, 0)) for key in set(old) | set(new))
lines.append(f"cell placements: {sum(old.values())} before, {sum(new.values())} after, {moved} differ")

old_cells = {c.name: c for c in before.each_cell() if not is_via(c.name) and c.cell_index() != before_top.cell_index()}
new_cells = {c.name: c for c in after.each_cell() if not is_via(c.name) and c.cell_index() != after_top.cell_index()}
changed_cells = sorted(set(old_cells) ^ set(new_cells))
for name in sorted(set(old_cells) & set(new_cells)):
    if cell_shapes(before, old_cells[name]) != cell_shapes(after, new_cells[name]):
        changed_cells.append(name)
lines.append(f"cell layouts: {len(old_cells)} before, {len(new_cells)} after, {len(changed_cells)} differ"
             + (f" ({', '.join(changed_cells[:5])})" if changed_cells else ""))

base_same = moved == 0 and not changed_cells
if not base_same:
    lines.append("FAIL base layers differ: cell placements or cell layouts")
    failed = True
infos = {}
for layout in (before, after) if not globals().get("base_only") else ():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = pya.LayerInfo(info.layer, info.datatype)
differ = []
for key in sorted(infos):
    a = routing(before, before_top, infos[key])
    b = routing(after, after_top, infos[key])
    xor = a ^ b
    name = labels.get(key, "")
    if xor.is_empty():
        lines.append(f"layer {key[0]}/{key[1]} {name}: same ({a.count()} shapes)")
    else:
        area = xor.area() * before.dbu * before.dbu
        lines.append(f"layer {key[0]}/{key[1]} {name}: DIFFERS ({xor.count()} shapes of difference, {area:.4f} um2)")
        differ.append(f"{key[0]}/{key[1]} {name}".strip())

lines.append("base layers: " + ("same" if base_same else "DIFFER"))
if not globals().get("base_only"):
    lines.append(f"mask layers that differ: {len(differ)}" + (f" ({'; '.join(differ)})" if differ else ""))
text = "\n".join(lines) + "\n"
with open(globals().get("out", "/dev/stdout"), "w") as handle:
    handle.write(text)
sys.stdout.write(text)
if failed:
    sys.exit(1)
