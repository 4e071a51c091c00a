#!/usr/bin/env python3
"""Writes the bad case of the stage margin check into the folder that it is given: stage reports, settings and
sign-off reports of both levels. The slice's margins lie over, off and under their windows. The top's placement
margin is sound, its tree margin is no number, the eco's first reading is missing, its last one is garbled, it has
no eco margin, and its sign-off report is of another layout."""

import json
import os
import sys

out = sys.argv[1]


def write(path, text):
    path = os.path.join(out, path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


def figures(level, report, setup_wns, layout=None):
    lines = [f"setup_wns    {setup_wns}"]
    if layout:
        cells, width, height = layout
        lines += [f"cells        {cells}", f"die_width    {width}", f"die_height   {height}"]
    write(f"flow/{level}/{report}.figures.txt", "\n".join(lines) + "\n")


def signoff(level, cells, area, setup_ns):
    report = {"name": level, "figures": {"placed_cells": cells, "die_area_um2": area, "setup_slack_func_SS_ns": setup_ns}}
    write(f"signoff/{level}/report.json", json.dumps(report, indent=1) + "\n")


# slice: placement loses 20 ps to the tree against a margin of 50, the tree's repair gains 8 ps by the detailed route
# against a margin of 30, and sign-off loses 12 ps against a margin of 5
figures("mmu_slice", "place/place_global", "10.000")
figures("mmu_slice", "place/place", "70.000")
figures("mmu_slice", "clock/clock_tree", "50.000")
figures("mmu_slice", "clock/clock", "20.000")
figures("mmu_slice", "groute/groute", "25.000")
figures("mmu_slice", "final/route", "28.000")
figures("mmu_slice", "final/final", "27.000", (34572, 179.226, 71.28))
write("settings/mmu_slice/setup.tcl",
      "set level_place_setup_margin 50\nset level_clock_setup_margin 30\nset level_route_setup_margin 5\n")
signoff("mmu_slice", 34572, 12775.22928, 0.015)

# top: placement loses 72.7 ps against a margin of 80, within its window
figures("mmu_top", "place/place_global", "-100.000")
figures("mmu_top", "place/place", "85.000")
figures("mmu_top", "cts/cts_tree", "12.300")
figures("mmu_top", "cts/cts", "23.400")
figures("mmu_top", "route/groute", "4.000")
figures("mmu_top", "route/groute_repair", "3.900")
figures("mmu_top", "eco/eco", "n/a")
figures("mmu_top", "final/final", "25.000", (33361, 374.22, 321.84))
write("settings/mmu_top/setup.tcl",
      "set level_place_setup_margin 80\nset level_clock_setup_margin [expr {2 * 3}]\nset level_route_setup_margin 0\n")
signoff("mmu_top", 32685, 120438.9648, 0.0058)
