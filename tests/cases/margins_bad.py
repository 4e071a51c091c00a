#!/usr/bin/env python3
"""Writes the bad case of the stage margin check into the folder that it is given: stage reports, settings and
sign-off reports of both levels. The slice's margins lie over, off and under their windows. The top's placement
margin is sound, its tree margin is no number, the eco's first reading is missing, its last one is garbled, it has
no eco margin, and its sign-off report is of another layout. The slice's hold margins are 5 ps at the tree, whose next
stage repairs hold again, and just under 0 at the detailed route, which loses 6 ps of hold to sign-off."""

import hashlib
import json
import os
import sys

out = sys.argv[1]


def write(path, text):
    path = os.path.join(out, path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


def figures(level, report, setup_wns, hold_wns=None):
    text = f"setup_wns    {setup_wns}\n"
    if hold_wns is not None:
        text += f"hold_wns     {hold_wns}\n"
    write(f"flow/{level}/{report}.figures.txt", text)


# a final DEF of each level, and a sign-off report that names the DEF it read by its hash
def signoff(level, layout, signed_layout, setup_ns, hold_ns=None):
    write(f"flow/{level}/final/final.def", layout)
    digest = hashlib.sha256(signed_layout.encode()).hexdigest()
    values = {"setup_slack_func_SS_ns": setup_ns}
    if hold_ns is not None:
        values["hold_slack_func_FF_ns"] = hold_ns
    report = {"name": level, "figures": values,
              "inputs": {f"build/flow/{level}/final/final.def": digest}}
    write(f"signoff/{level}/report.json", json.dumps(report, indent=1) + "\n")


# slice: placement loses 20 ps to the tree against a margin of 50, the tree's repair gains 8 ps by the detailed route
# against a margin of 30, and sign-off loses 12 ps against a margin of 5
figures("mmu_slice", "place/place_global", "10.000")
figures("mmu_slice", "place/place", "70.000")
figures("mmu_slice", "clock/clock_tree", "50.000")
figures("mmu_slice", "clock/clock", "20.000", "6.000")
figures("mmu_slice", "groute/groute", "25.000")
figures("mmu_slice", "groute/groute_repair", "26.000")
figures("mmu_slice", "final/route", "28.000", "2.000")
figures("mmu_slice", "final/final", "27.000", "10.000")
write("settings/mmu_slice/setup.tcl",
      "set level_place_setup_margin 50\nset level_clock_setup_margin 30\nset level_groute_setup_margin 0\n"
      "set level_route_setup_margin 5\nset level_clock_hold_margin 5\nset level_route_hold_margin -0.1\n")
signoff("mmu_slice", "DESIGN mmu_slice ;\n", "DESIGN mmu_slice ;\n", 0.015, 0.004)

# top: placement loses 72.7 ps against a margin of 80, within its window
figures("mmu_top", "place/place_global", "-100.000")
figures("mmu_top", "place/place", "85.000")
figures("mmu_top", "cts/cts_groute", "12.300")
figures("mmu_top", "cts/cts", "23.400")
figures("mmu_top", "route/groute", "4.000")
figures("mmu_top", "route/groute_repair", "3.900")
figures("mmu_top", "eco/eco", "n/a")
figures("mmu_top", "final/final", "25.000")
write("settings/mmu_top/setup.tcl",
      "set level_place_setup_margin 80\nset level_clock_setup_margin [expr {2 * 3}]\nset level_route_setup_margin 0\n")
signoff("mmu_top", "DESIGN mmu_top ;\n", "DESIGN mmu_top ;\nCOMPONENTS 1 ;\n", 0.0058)
