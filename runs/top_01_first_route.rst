Top, first global route: overflow at the directory's west edge
===============================================================

The first floorplan of ``mmu_top`` went through placement and global route
with the slice's abstract taken from its placed database (244.188 by
58.32 um). The die came from the plan's columns, since the width at 52%
(349.4 um) could not hold the SRAM row beside slices of that width: port
buffers 5 um, slices, a west column of 24 um, the SRAM row with pin channels
of 10 um, and an east column of 24 um, 423.20 by 270.00 um in all. The M6
straps ran up to the SRAM row's edges, and the east pins of each master port
were spread over a quarter of the east edge, so the pins of ports 1 and 2
stood beside the row. The constraints were the top's, with the control clock
gate found by its instance name, because the file then found it with a
command that neither synthesis nor the router has. The gate and every other
constraint are those of the later file, on which the last run of the third
record gave the same layout.

From the run's report::

    die            423.20 x 270.00 um
    own cells      32096 (planned 12,000)
    utilization    37.5% of the core less the slices
    setup          WNS -277.2 ps, TNS -9117 ps (slow)
    hold           WNS -6.3 ps, TNS -6 ps (fast)
    overfull gcell edges in the congestion report: 52

Global route ended with 52 tracks of overflow, one track on each of 52 gcell
edges: 49 on M6, 2 on M4 and 1 on M2. Forty-six of them lie in the gcell
column just west of the directory SRAM (x = 273.6 to 274.7 um), at heights
86 to 110 um and around 176 um, which are the heights of the W and R pins of
slices 2 and 1. The rest sit at the mouths of the first SRAM pin channel.

.. image:: top_01_first_route.png
   :width: 100%

Diagnosis. The W and R wires of slices 1 and 2 run straight to their master
pins, which stand level with them on the far side of the row, so they cross
the row on M6, the only layer that runs across over an SRAM. Crossing there
offers 6 tracks per gcell edge, and the slice's W band brings about 7. The
gcells just west of the row also carried the ends of the M6 straps, which
took a track from each edge where every crossing wire must already be on M6.

Fix. The M6 straps were kept off one strap pitch (5.4 um) beside the row on
both sides, as well as over it, so that the crossing keeps its full M6
capacity up to the row's edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Overflow (tracks)
     - Wire (um)
     - Setup WNS (ps)
   * - first route
     - 423.20 x 270.00
     - 52 (M6 49, M4 2, M2 1)
     - 899,122
     - -277.2
   * - M6 kept off beside the row
     - 423.20 x 270.00
     - 5 (M6 3, M4 2)
     - 912,861
     - -277.1

Five tracks remained, three of them again at the directory's west edge, so
the cause was only partly the straps. The next record follows it.

Not checked here: timing rests on the slice's views from its placed database
and on the SRAMs' typical-only views, so the slacks are estimates. The clocks
were ideal, and the misses lie on the slice boundary, as the record "Top,
east pins packed towards the strips" shows.
