"""A picture of a metal-only change: the wires and vias that it added and removed, over the cells of its region,
with the cells that it took marked.

Run with klayout -zz -r, with -rd before=, after= (the two GDS files), def= (the change's final DEF), taken= (the
taken cells, one per line, name first), margin= (um around the taken cells) and out= (PNG).
"""
import re

import pya


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, layout.top_cells()[0]


def routing(layout, top, box, info):
    """The top's own shapes and vias on one layer in the box, merged."""
    region = pya.Region()
    index = layout.find_layer(info)
    if index is None:
        return region
    via_cells = [c.cell_index() for c in layout.each_cell() if c.name.startswith("VIA_")] + [top.cell_index()]
    iterator = pya.RecursiveShapeIterator(layout, top, index, box)
    iterator.unselect_all_cells()
    iterator.select_cells(via_cells)
    region.insert(iterator)
    return region.merged()


taken = [line.split()[0] for line in open(globals()["taken"]) if line.strip()]
text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
places = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text[start:end], re.M):
    places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)

before, before_top = read(globals()["before"])
after, after_top = read(globals()["after"])
dbu = after.dbu
margin = float(globals().get("margin", "8"))
xs = [places[name][1] for name in taken]
ys = [places[name][2] for name in taken]
box = pya.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
ibox = box.to_itype(dbu)

removed = pya.Region()
added = pya.Region()
infos = {(i.layer, i.datatype) for layout in (before, after) for i in (layout.get_info(x) for x in layout.layer_indexes())}
for layer, datatype in sorted(infos):
    a = routing(before, before_top, ibox, pya.LayerInfo(layer, datatype))
    b = routing(after, after_top, ibox, pya.LayerInfo(layer, datatype))
    removed += a - b
    added += b - a

picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("change")
layers = {
    "cells": picture.layer(1, 0),
    "taken": picture.layer(2, 0),
    "removed": picture.layer(3, 0),
    "added": picture.layer(4, 0),
}
# the cells of the region as outlines, from the after GDS's placements
for inst in after_top.each_inst():
    bbox = inst.bbox()
    if bbox.overlaps(ibox) and not after.cell(inst.cell_index).name.startswith(("VIA_", "FILLER", "TAPCELL")):
        cell.shapes(layers["cells"]).insert(bbox)
for name in taken:
    master, x, y = places[name]
    size = after.cell(after.cell_by_name(master)).bbox()
    cell.shapes(layers["taken"]).insert(pya.DBox(x, y, x + size.width() * dbu, y + size.height() * dbu).to_itype(dbu))
cell.shapes(layers["removed"]).insert(removed)
cell.shapes(layers["added"]).insert(added)

drawing = globals()["out"] + ".gds"
picture.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
colors = {"cells": (0x505050, 0), "taken": (0xffd000, 0), "removed": (0x3080ff, 1), "added": (0xff3030, 1)}
for key, index in layers.items():
    info = picture.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = colors[key][0]
    properties.fill_color = colors[key][0]
    properties.dither_pattern = colors[key][1]
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_box(box)
view.save_image(globals()["out"], 1400, int(1400 * box.height() / box.width()))
print(f"metal_picture: {len(taken)} taken cells, box {box}, {removed.count()} shapes removed and {added.count()} added "
      "on the routing layers")
