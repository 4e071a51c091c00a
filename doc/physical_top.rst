Top-level physical design
=========================

The top level ``mmu_top`` holds four hardened slices (``u_slice0`` to
``u_slice3``) in one column along the west edge, the five table SRAMs in one
row in the east part of the die, and its own logic in the channels between
them: the port buffers, the walker, the shootdown engine, the control block
and the east register slices. Signals route on M2 to M7, and M8 and M9 carry
only the supply mesh. This document gives the floorplan, the pin plan, the
channel plan, the power grid, the clock tree, the wire values and the stage
margins, and derives their sizes. The scripts that build it are
``flow/mmu_top/*.tcl``, and ``make floorplan-top``, ``place-top``,
``cts-top``, ``route-top``, ``final-top``, ``gds-top``, ``power-top`` and
``signoff-top`` run them in that order.

The sizes below were first taken with the slice's views of its layout through
global route (its run L11), a block of 179.226 by 71.28 um. The scripts read
every size from the LEF views at run time, and the slice's routed views have
the same outline.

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

Outline at the 52% target
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan above is 120,439 um2, 35% over the specification's outline of
89,000 um2. The plan below reaches the outline (run top 13) and is not yet the
signed-off layout. Its settings are in ``runs/attempts/top_13_row_crossing.patch``.

The slice is redrawn 63.72 um tall (core 62.64 um) and 200.72 um wide, 12,790
um2, with its clock, reset, test and scan pins at the east end of its north
edge and its chains stitched in bands of rows that start and end at its east
edge. The channels between the slices shrink to 2.5 um, which holds only the
blocks' halos and no row, so the core is

    4 x 63.72 + 3 x 2.5 = 262.38 um, rounded up to 972 rows = 262.44 um.

The channels of slices 1 and 2 cross the SRAM row on M6, straight to their east
pins, which stand opposite their own slices. Those of slices 0 and 3 pass the
row through the strips north and south of it, 47.9 um tall. The columns then
shrink to what they hold:

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (um)
     - Set by
   * - port buffer row
     - 4.5
     - the west pins' buffers, 2,808 cells at 29% of its rows in run top 13
   * - slice column
     - 200.72
     - the redrawn slice
   * - west column
     - 10.9
     - the directory's pins, the walker links and the register slices of
       ports 1 and 2
   * - SRAM row
     - 114.73
     - 5 x 20.33, two pin channels of 6.0 and two gaps of 0.54
   * - east column
     - 3.0
     - the turn of the crossing wires to their pins
   * - total
     - 333.85
     -

At 52.0% the top's own area sets a core 334.4 um wide and a die of 89,075 um2,
75 um2 over the outline, because the flatter slice's footprint is 15 um2 over
the one that the outline assumes. The plan therefore starts at 52.2%, inside
the half point that the targets check allows, for a core of 333.9 um and a die
of 336.10 by 264.60 um (88,932 um2, aspect 1.27).

M6 over the row has 15.6 tracks a um, 2,603 over the row's 166.6 um, of which
seven strap pairs take about 80. Slices 1 and 2 cross with 1,340 wires, and
another 270 wires of slices 0 and 3 and of the walker cross near the row's
ends, but the crossing is dense where a channel leaves its slice (14.6 wires a
um). At the router's cut of 25% the first global route overflowed 227 M6 edges
at the directory's west edge, so the cut on M6 is 5%; the detailed route of run
top 13 then ended with no violation, with 95 to 101% of the M6 tracks used in
slice 1's band at that edge (review case R3-5). The crossing ports' east pins
are spread over 56.7 um, so that their wires reach them with short jogs in the
3-um east column.

Review round 3 of the design review found that this plan does not close
timing as it stands: the register slices of ports 1 and 2 do not fit in the
west column, the ready paths across the row and the scan paths to slices 2 and
3 miss, and the clock balance step does not act (R3-1 to R3-4).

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
     - one pair in four over the SRAM row and 5.4 um beside it
   * - M7
     - straps, up
     - 0.544
     - 10.8
     - cross the slices' M6 supply pins
   * - M8
     - mesh, across
     - 1.6
     - 10.8
     - VDD and VSS 5.4 apart
   * - M9
     - mesh, up
     - 1.6
     - 10.8
     - block pins, where the supply is fed

M1 and M2 join at every crossing, M2 to M5 by stacked vias, and each strap
layer to the next. The vias from M6 to M7 have a cut pitch of 0.078 um and
those from M8 to M9 one of 0.114 um, because the default via arrays above M6
break the kit's cut spacing. The SRAMs' M4 bars take the M5 straps that cross
them, and the slices' M6 pins the M7 straps. The M9 straps are the block's
supply pins.

M6 is kept free of straps over the SRAM row and 5.4 um beside it, for the
channels that cross the row, except for one strap pair in four: eight pairs
at 21.6 um cross the row. M5 and M7 both run up the die, so without M6 the
row is fed only along its thin M5 straps from its ends, 83 um from its
middle, and the SRAM supply pins then dropped 106 mV. The eight pairs take
about 100 of the 2,600 M6 tracks over the row.

Static IR drop
~~~~~~~~~~~~~~

The top's share of the drop is 2.0% of the supply (14 mV of 0.7 V at TT). The
supply is fed at the crossings of M9 and M8 straps of the same net on a
43.2 um grid, every fourth crossing, which stands for a bump array of that
pitch (72 points a net). ``make power-top`` analyses the drop with these feed
points at the typical corner, with the kit's sheet and cut resistances as
sign-off takes them (0.38 to 1.27 ohm a square on M1 to M6, 0.401 on M7 to
M9, 6.3 to 17.2 ohm a cut), since the platform's LEF gives none.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
   * - table SRAMs
     - 8 mW each, the specification's figure
   * - each slice
     - 37.3 mW, its own sign-off run's workload power
   * - the top's cells
     - at an activity of 0.1

The solver, like sign-off, draws a slice's whole current at one node of the
slice's M6 pins near its middle. With the M8 and M9 mesh at a pitch of
21.6 um, that current ran up to 10 um along M8 to the nearest M9 strap, and
sign-off read 14.2 mV (2.03%) at ``u_slice3``. At 10.8 um the flow reads
5.14 mV (0.73%) on VDD and 4.15 mV (0.59%) on VSS. M8 and M9 carry no
signals, so the denser mesh costs no routing.

Clock tree
----------

The clock enters on the north edge at x = 203.8 um, between the slice column
and the SRAM row. Most of the top's own registers are in the east register
slices, which placement puts in the north and south strips between the
slices and the east pins, and the rest in the walker and the control block
around the row. The slices' ``clk`` pins stand on each slice's north edge at
x = 103.1 um.

The tree builder takes each slice's ``clk`` pin as a sink whose insertion
delay is the clock tree path of the slice's timing view, so each slice gets a
branch of its own that reaches its pin that much ahead of the top's
registers (DR-10). The top's tree is therefore as deep as the slice's
insertion delay and the longest branch together: 368 ps at SS, against about
290 ps for the top's registers alone. A view taken before the slice has a
tree carries its whole clock net (about 2 pF) on the pin and no insertion
delay; the clock stage then hangs the slices on the root, and no timing on
such views is meaningful. The tree is built from the clock cells of the cell
lists (LVT buffers, BUFx12f at the root), with a skew limit of 25 ps, clusters
of at most 24 sinks within 40 um, wires estimated at M5's values, and no copies
of clock gates, so that the constraints still find the one gate of
``ctl_clk``.

The SRAM clock pins are taken off the net while the tree is built, because a
macro tree of their own clocked them far ahead of their registers. Each then
gets a twin of the nearest ungated leaf buffer, fed from the same net and
placed at its pin.

.. list-table:: Clock arrival after extraction (ps), from ``build/flow/mmu_top/final/clock_tree.txt``
   :header-rows: 1

   * - Pin
     - SS
     - FF
     - TT
   * - top registers, mean
     - 368.0
     - 228.8
     - 279.4
   * - ``u_slice0/clk`` to ``u_slice3/clk``
     - 179.5 to 187.0
     - 115.6 to 120.8
     - 138.8 to 144.2
   * - early branch (register mean less slice pin)
     - 181.0 to 188.5
     - 108.0 to 113.2
     - 135.2 to 140.6
   * - slice insertion delay, from its routed layout
     - 188.3
     - 110.4
     - 138.0
   * - table SRAMs
     - 391.4 to 410.5
     - 240.5 to 250.1
     - 295.3 to 308.4

By the slice's insertion delay, the slices' registers come within 7.3 ps of
the top's at SS and within 2.8 ps at FF. The project's flat timing of the sign-off netlists, with the
slices' own parasitics, puts them 10 to 15 ps ahead at SS. The SDC is read again once the tree is built (``clock_tree_built``),
so that the port budgets count from the registers' mean arrival, and setup
and hold are then repaired.

Flow library
------------

The top is built with the flow library of the slice's physical plan (section
Flow library): the same technology setup, cell lists, layer settings and wire
fit, with the top's own settings in ``flow/mmu_top/setup.tcl``. It differs in
its layers (signals on M2 to M7, M8 and M9 for the supply only), in its clock
wires, which may take every signal layer, and in its own scripts for the
stages after placement (``clock.tcl``, ``route.tcl`` and ``final.tcl`` in
``flow/mmu_top``). The final stage writes the extracted slack that the fit
and the correlation record compare. The top's fitted values and margins are
given below, and the slice's plan lists both levels side by side with the
runs that set them.

Wire values
-----------

The estimates of placement, the tree and global route take per-layer values
fitted against extraction of the routed top (``make rc-fit-top``): a
least-squares fit over the 35,053 signal nets with more than 1 um of wire,
of each net's extracted capacitance (to ground and coupled) against its
length on each layer, and of its resistance against its lengths and vias.
Placement and the tree take the fit on the detailed route's lengths, global
route the fit on its own, longer lengths. The via terms came out near 0 ohm,
so the platform's via values stay.

.. list-table:: Fitted values (R in ohm/um, C in fF/um)
   :header-rows: 1

   * - Layer
     - R, drawn wires
     - C, drawn wires
     - R, global routes
     - C, global routes
     - platform's R and C
   * - M2
     - 29.7
     - 0.158
     - 20.5
     - 0.135
     - 46.2, 0.185
   * - M3
     - 31.3
     - 0.164
     - 21.5
     - 0.153
     - 36.3, 0.154
   * - M4
     - 18.1
     - 0.140
     - 21.8
     - 0.143
     - 20.3, 0.189
   * - M5
     - 19.0
     - 0.163
     - 19.1
     - 0.152
     - 19.3, 0.172
   * - M6
     - 11.9
     - 0.150
     - 17.4
     - 0.152
     - 11.9, 0.176
   * - M7
     - 12.5
     - 0.158
     - 17.7
     - 0.148
     - 12.5, 0.147

On the same routed netlist, the global-route slack of the 2,000 latest setup
endpoints at SS lies within 30 ps of their extracted slack for 97.8% of them
(target 95%), with a mean difference of +5.1 ps and a spread of 11.0 ps. With
the platform's values it was 75.0%, with a mean of -13.9 ps. Fits on the
layouts that the fitted values gave move the capacitances by up to 9% (M2,
0.172 fF/um); the values above are kept, since they meet the target.

Stage margins
-------------

Each stage repairs setup to a margin of 1 to 1.5 times the slack that the
next stage loses. A loss is the WNS at SS at the end of one stage against the
next stage's reading before its own repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at its end (ps)
     - Lost to the next stage (ps)
     - Setup margin (ps)
   * - placement
     - +84.9
     - 72.6, to the tree (ideal to propagated clocks)
     - 80
   * - clock tree and repair
     - +23.4
     - 19.4, to global route
     - 6
   * - global route and repair
     - +3.9
     - -21.2, gained at extraction
     - 0
   * - final, extracted
     - +25.1
     -
     -

Most of the loss to the tree is on the slice boundary: before the tree the
slices' clock pins are ideal, while their views count their own insertion
delay, so paths out of a slice read late and paths into it early until the
early branches exist. Placement's margin of 80 ps is 1.1 times that loss. The
loss from the tree to global route was 2.9, 5.0, 16.4 and 19.4 ps in the last
four layouts, so the tree's margin of 6 ps is 0.3 to 2.1 times it and is not
settled. Global route gains at extraction in every layout, so it keeps no
margin. Hold is repaired to 15 ps after the tree and 10 ps on the global
routes, and reads +12.4 ps at FF once extracted.

The route stage keeps every hold buffer that its repair adds. An earlier
rule took them off the ready outputs (``m*_axi_rready``, ``m*_axi_bready``,
``s*_axi_*ready``), on the reason that the slices' views read the
clock-to-ready arcs about 50 ps short. They do not: through the views and
through the netlists on one extraction and one set of constraints the arcs
agree within 1.3 ps. The gap that the rule was meant to close lies in how
sign-off's timer reads a port budget's reference register and in the flat
check's wider mean (``runs/top_09_boundary_views.rst``). On the slice's
views written from sign-off's extraction, the route stage's repair adds no
hold buffer on a ready output, and the rule was taken out.

ECO stage
~~~~~~~~~

The last repair runs on the routed database, after detailed route and
before fill (``make eco-top``). The stage extracts the routed wires, repairs
setup and then hold on the extracted parasitics, legalizes the cells that it
added and routes their nets again, first by an incremental global route and
then by detailed route. It writes ``eco/eco.odb`` with its own reports, and
the final stage fills that database and extracts it again. The margins are
``level_eco_setup_margin`` and ``level_eco_hold_margin``, or the route
stage's margins where these are not set. The repair of electrical limits
stays out, as on the global routes. The fit of the
global-route estimates is read against the extraction before the repair,
which is of the same netlist.

The repair also pads ends that meet the hold margin narrowly. On the routed
database of top 11 it found no end under its margins (setup 0 ps, hold
10 ps) and still added 678 hold buffers, which took hold at FF on the flow's
extraction from +12.4 to +14.0 ps and left setup at SS at +25.0 ps, with no
router violation. The run record "ECO stage of the top" gives the figures of
both corners and of sign-off's timing.

Status
------

The top reaches a filled, routed GDS with no router violation, the slice's
own layout merged in, and setup of +25.1 ps and hold of +12.4 ps on the
flow's extraction. Global route leaves 10 gcell edges over the capacity that
it keeps free for detailed routing, all within its reserve. The SRAMs'
timing views are typical only, so every figure that touches them is an
estimate. The whole sign-off run of this layout passes every check that the
layout decides, with +5.8 ps of setup, +12.7 ps of hold and a drop of 1.30%;
the runs and what they found are in the run records.
