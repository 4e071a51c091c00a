import os
import re

import pya

# variables from the command line (klayout -rd NAME=VALUE): platform, design, lefs, cells, blocks, out, abstract
platform_dir = platform
lef_paths = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] + lefs.split()
cell_gds = cells.split()
block_gds = dict(entry.split("=", 1) for entry in blocks.split())
# blocks named here keep the geometry of their LEF abstract, for a first look before their own GDS exists
abstract_blocks = set(globals().get("abstract", "").split())


def macro_names(path):
    with open(path) as file:
        return set(re.findall(r"^MACRO\s+(\S+)", file.read(), re.M))


# the DEF with the platform's layer map; LEF paths are given in full, since the technology file's count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: read {design}, top cell {top.name}, {layout.cells()} cells")

# cells from the LEF lose their abstract geometry and take their drawn layout; the kit's SRAM macros have none and stay empty
macros = set()
for path in lef_paths[1:]:
    macros |= macro_names(path)
for cell in layout.each_cell():
    if cell.name in macros and cell.name not in abstract_blocks:
        cell.clear()

for path in cell_gds:
    layout.read(path)

# each hardened block comes from its own GDS, with its cells, into the cell that the DEF placed
for name, path in block_gds.items():
    if name in abstract_blocks:
        print(f"gds: {name} keeps its LEF abstract")
        continue
    source = pya.Layout()
    source.read(path)
    if not source.has_cell(name):
        raise SystemExit(f"gds: {path} has no cell {name}")
    if abs(source.dbu - layout.dbu) > 1e-12:
        raise SystemExit(f"gds: {path} has a unit of {source.dbu} um, the layout {layout.dbu} um")
    layout.cell(name).copy_tree(source.cell(name))
    print(f"gds: {name} from {path}")

# cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name in macros and not cell.name.startswith("fakeram7_"))
if empty:
    raise SystemExit(f"gds: no layout for {', '.join(empty[:10])}")
fakeram = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram7_"))
print(f"gds: {', '.join(fakeram)} stay empty cells, since the kit has no layout of them")

layout.write(out)
print(f"gds: wrote {out}, {layout.cells()} cells")
