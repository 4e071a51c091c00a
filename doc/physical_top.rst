Top-level physical design
=========================

The top level ``mmu_top`` holds four hardened slices (``u_slice0`` to
``u_slice3``) in one column along the west edge, the five table SRAMs in one
row in the east part of the die, and its own logic in the channels between
them: the port buffers, the walker, the shootdown engine, the control block
and the east register slices. Signals route on M2 to M7, and M8 and M9 carry
only the supply mesh. This document gives the floorplan, the pin plan, the
channel plan, the power grid and the clock plan, and derives their sizes. The
scripts that build it are ``flow/mmu_top/*.tcl``, and ``make floorplan-top``,
``place-top``, ``groute-top``, ``report-top`` and ``picture-top`` run them.

All sizes below were taken with the slice's views of its layout through
global route with ``PMT_DEPTH`` 6 (the slice's run L11), a block of 179.226
by 71.28 um. The scripts read every size from the LEF views at run time, so
the figures follow the slice when its routed views arrive.

Floorplan
---------

Die
~~~

The core is exactly as tall as the slice column, four slices and three
channels of 11.5 um, which keeps every channel under the 12 um limit after the
slices are put on their placement grid:

    4 x 71.28 + 3 x 11.5 = 319.62 um, rounded up to 1,184 rows of 0.27 um = 319.68 um

Its width is the larger of two figures. At the starting utilization of 52%,
the top's own area (cells at the size of their scan flip-flops, 2,104 um2,
and five SRAMs of 20.33 by 166.6 um, 16,935 um2) over the core less the four
slice footprints (51,101 um2) gives

    (19,039 / 0.52 + 51,101) / 319.68 = 274.4 um.

The plan's columns need more:

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (um)
     - Set by
   * - port buffer row
     - 5.0
     - one buffer for each of 682 west pins per slice, with room for hold buffers
   * - slice column
     - 179.23
     - the slice abstract
   * - west turning column
     - 36.0
     - the turn of one slice channel and the walker links, see below
   * - SRAM row
     - 127.81
     - 5 x 20.33, two pin channels of 12.0 and two gaps of 1.08
   * - east column
     - 24.0
     - the east port buffers and the turn to the east pins
   * - total
     - 372.0
     -

The core is therefore 372.06 by 319.68 um, inside a margin of 1.08 um, and the
die 374.22 by 321.84 um, an aspect ratio of 1.16. The top's utilization as
the plan defines it is 28.1% after the floorplan and 30.4% after placement
and repair, against the 52% target. The SRAM row and the turning columns set
the width, and the top's own cells take only a tenth of its own area. A die
at 52% would leave 90 um beside the slices for a row that needs 128 um
without its columns.

Blocks
~~~~~~

The slices stand on a grid of 0.576 um across and 0.192 um up, and the SRAM
row on the same grid up, so that the blocks' pins on M4, M5 and M6 stay on the
top's tracks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_slice0``
     - N
     - 5.760, 249.408
     - cluster port west, master port and walker links east
   * - ``u_slice1``
     - N
     - 5.760, 166.656
     - as ``u_slice0``
   * - ``u_slice2``
     - N
     - 5.760, 83.904
     - as ``u_slice0``
   * - ``u_slice3``
     - N
     - 5.760, 1.152
     - as ``u_slice0``
   * - ``u_directory.u_ram``
     - N
     - 221.184, 77.568
     - west, into the west turning column
   * - ``u_leaf0.u_ram``
     - FN
     - 242.594, 77.568
     - east, into the first pin channel
   * - ``u_leaf1.u_ram``
     - N
     - 274.924, 77.568
     - west, into the first pin channel
   * - ``u_leaf2.u_ram``
     - FN
     - 296.334, 77.568
     - east, into the second pin channel
   * - ``u_leaf3.u_ram``
     - N
     - 328.664, 77.568
     - west, into the second pin channel

The slices are found as the instances of ``mmu_slice`` and the SRAMs as those
of ``fakeram7_2048x39``, the macro behind ``mmu_sram_2048x39``. The directory
is read first by every walk, so it faces the column where the walk requests
arrive. The leaf banks stand in two back-to-back pairs, so that each pin
channel serves two banks and the walker's leaf stage sits between them. The
row's middle is at the middle of the core's height, which leaves strips of
76.5 um above and below it. Slices 0 and 3 face the strips, and slices 1 and 2
face the row.

Keep-outs
~~~~~~~~~

No row lies within 1.08 um of a slice or an SRAM. Each SRAM pin channel
carries a placement blockage of 50% density from 2.08 um inside its edges,
so that the walker cannot fill the room that the hold buffers at the SRAM
inputs need. Those need about 50 ps at every corner, about five buffers on
each of the 52 inputs of an SRAM, 520 buffers in a channel of two SRAMs.

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layers
     - Span (um)
   * - west
     - ``s0_axi_*``
     - 682
     - M4 385, M6 297
     - 250.5 to 319.3
   * - west
     - ``s1_axi_*``
     - 682
     - M4 385, M6 297
     - 167.7 to 236.6
   * - west
     - ``s2_axi_*``
     - 682
     - M4 385, M6 297
     - 85.0 to 153.8
   * - west
     - ``s3_axi_*``
     - 682
     - M4 385, M6 297
     - 2.2 to 71.1
   * - east
     - ``m0_axi_*``
     - 670
     - M4 382, M6 288
     - 281.7 to 320.2
   * - east
     - ``m1_axi_*``
     - 670
     - M4 380, M6 290
     - 243.1 to 281.6
   * - east
     - ``m2_axi_*``
     - 670
     - M4 381, M6 289
     - 40.2 to 78.7
   * - east
     - ``m3_axi_*``
     - 670
     - M4 383, M6 287
     - 1.7 to 40.1
   * - north
     - ``scan_in``, ``scan_out``
     - 40
     - M5, M7
     - 85.4 to 105.4
   * - north
     - ``clk``, ``clk_div_phase``, ``rst_n``, ``rst_ctl_n``, ``scan_en``,
       ``test_mode``
     - 6
     - M5, M7
     - 187.0 to 219.2
   * - north
     - ``ctl_axi_*``, ``ctl_irq``
     - 107
     - M5, M7
     - 221.2 to 349.0

Each west pin stands at the height and on the layer of the slice pin that it
faces, so the cluster ports cross the port buffer row straight. The east pins
keep the slice's own east-edge order (R, W, B, AW, AR from north to south)
on every second track of M4 and of M6, 18.2 places per um. Ports 0 and 1 are
packed down from the north end of the edge and ports 2 and 3 up from the south
end, each in 38.6 um. A channel of slice 1 or 2 then reaches its pins by a
path around the SRAM row that is no longer than the one over it. The scan
ports stand over the middle of the slice column, and the control port over
the SRAM row, with the control block near it.

Channel plan
------------

Each slice's master port leaves its east edge as one channel of 670 wires
(R 265, W 291, B 8, AW 53, AR 53). The walker links add 69 wires of each
slice (walk, scan done, drained and status) and 153 wires that all four share
(fill and shootdown range). The channels of slices 0 and 1 pass north of the
SRAM row and those of slices 2 and 3 south of it, on M2 to M6, and turn on
M3, M5 and M7 in the west column and again in the east column. Over an SRAM
only M6 runs across, and M6 stays free of straps over the row and for one
strap pitch (5.4 um) beside it.

.. list-table:: Capacity of the router, after its 25% cut and the straps
   :header-rows: 1

   * - Region
     - Layers
     - Tracks per um
     - Demand
     - Needed (um)
   * - north or south strip, across
     - M2, M4, M6
     - about 45
     - two channels, 1,340 wires
     - 30, against 76.5
   * - west column, up
     - M3, M5, M7
     - about 45
     - one channel turning and the walker links, about 1,100 wires
     - 24.5, set at 36
   * - over the SRAM row, across
     - M6
     - about 10.5
     - what must cross, 166.6 um of row
     - 1,950 tracks in all

The W and R wires of one slice, 556 of them, leave its east edge within about
35 um, 16 a um. Facing the row, they can cross it on M6 at only 10.5 a um.
With the east pins of ports 1 and 2 beside the row, the router took that
crossing as the short way, and the first global route overflowed at the
directory's west edge. Packing those pins towards the strips made the path
around the row as short, and the global route ended with no overflow and 7.6%
less wire. On the slice's own views, the same plan left 4 tracks over at the
directory's west edge with a west column of 30 um, and none with 36 um, where
the bundles have room to spread before they meet the row. The top's run
records in ``runs/`` give the steps.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a net (um)
     - Note
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - on the rows
   * - M5
     - straps, up
     - 0.12
     - 5.4
     - cross the SRAMs' M4 supply bars
   * - M6
     - straps, across
     - 0.288
     - 5.4
     - none over the SRAM row and 5.4 um beside it
   * - M7
     - straps, up
     - 0.544
     - 10.8
     - cross the slices' M6 supply pins
   * - M8
     - mesh, across
     - 1.6
     - 21.6
     - VDD and VSS 10.8 apart
   * - M9
     - mesh, up
     - 1.6
     - 21.6
     - block pins, where the supply is fed

M1 and M2 join at every crossing, M2 to M5 by stacked vias, and each strap
layer to the next. The vias from M6 to M7 have a cut pitch of 0.078 um and
those from M8 to M9 one of 0.114 um, because the default via arrays above M6
break the kit's cut spacing. The SRAMs' M4 bars take the M5 straps that cross
them, and the slices' M6 pins the M7 straps. The M9 straps are the block's
supply pins. The feed points planned for the static IR analysis are the
crossings of M9 and M8 straps of the same net on a 43.2 um grid, every second
crossing, which stands for a bump array of that pitch. The IR budget of the
top is 2.0% of the supply, with 8 mW for each table SRAM. The drop has not
been analysed yet. That analysis needs a resistance on M8 and M9, which the
platform leaves at 0 (set_layer_rc with the extraction rules' 8.4e-3 and
8.9e-3 ohm per square).

Clock plan
----------

The clock enters on the north edge at x = 203.8 um, between the slice column
and the SRAM row. Most of the top's own registers are in the east register
slices, which placement puts in the north and south strips between the
slices and the east pins, and the rest in the walker and the control block
around the row. The slices' ``clk`` pins stand on each slice's north edge at
x = 103.1 um. Each slice gets an early branch of its own, driven ahead of the
top's register tree by the slice's insertion delay at each corner (230 ps at
SS, 160 ps at TT and 115 ps at FF, the targets of the physical plan, section
Clock), so that the registers on both sides of the slice boundary are
balanced. The SRAM clock pins are taken off the tree while it is built and
hung on the register tree afterwards, because a macro tree of its own clocked
the SRAMs far ahead of their registers. The tree is planned on M5 and built
from the clock cells of the cell lists.

.. list-table:: Distance from the clock pin (``floorplan/clock_plan.txt``)
   :header-rows: 1

   * - Sink
     - Branch
     - Manhattan distance (um)
   * - ``u_slice0/clk`` to ``u_slice3/clk``
     - early
     - 102, 185, 267, 350
   * - ``u_directory.u_ram/clk``
     - register tree
     - 97
   * - ``u_leaf0.u_ram/clk`` to ``u_leaf3.u_ram/clk``
     - register tree
     - 139, 151, 192, 204

The branch to ``u_slice3`` is the longest, so the slices' insertion target
and that branch together set the latest point of the top's tree from which
the slices can still be driven early. The tree is not built yet.

Status
------

Global route of the top ends with no overflow. Setup at SS meets with 7.9 ps
to spare and hold at FF misses by 6.2 ps at one input, both with ideal clocks,
with the slice's views of its layout through global route and the SRAMs'
typical-only views, so every timing figure here is an estimate. The record
"Top, on the slice's own views" lists the latest paths. Still to come are the
slice's routed views, the clock tree, hold repair, detailed routing and the
IR analysis.
