import glob
import os

import pya

# the platform's reader options and layer map, with every LEF named by its full path:
# the technology file's own LEF path counts from the DEF's folder, and a DEF read without it loses its vias
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += lefs.split()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = set(layout.cell(index).name for index in top.called_cells())

# the cells take their drawn layout from the kit; the SRAM macros have none and stay empty, as black boxes
cell_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
library = pya.Layout()
for path in cell_files:
    library.read(path)
drawn = set(cell.name for cell in library.each_cell())
macros = set()
for path in lefs.split():
    with open(path) as text:
        macros.update(line.split()[1] for line in text if line.startswith("MACRO "))
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in drawn or cell.name in macros:
        cell.clear()
    if cell.name in macros:
        print(f"gds: {cell.name} has no layout in the kit and stays empty")

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files:
    layout.read(path, merge)

# the kit's files hold more cells than the design uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# signal vias above the cells and the pins of the top cell, to show that the routing came through
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 0 and info.layer in (25, 35, 45, 55):
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        print(f"gds: layer {info.layer}/0: {count} via shapes")
    elif info.datatype == 251 and top.shapes(index).size():
        print(f"gds: layer {info.layer}/251: {top.shapes(index).size()} pin shapes in {top.name}")
missing = sorted(name for name in design if layout.cell(name).is_empty())
print(f"gds: {len(design)} cells used, {len(missing)} without a layout: {' '.join(missing)}")

layout.write(out)
print(f"gds: wrote {out}")
