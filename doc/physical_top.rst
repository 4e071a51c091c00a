Top-level physical design
=========================

The top level ``mmu_top`` holds four hardened slices (``u_slice0`` to
``u_slice3``) in one column along the west edge, the five table SRAMs in one
row east of them, and its own logic around them: the port buffers, the
walker, the shootdown engine, the control block and the east register slices.
The fabric channels of slices 1 and 2 cross the SRAM row on M6, and those of
slices 0 and 3 pass it through the strips north and south of it. Signals route
on M2 to M7, and M8 and M9 carry only the supply mesh. The scripts that build
it are ``flow/mmu_top/*.tcl``, and ``make floorplan-top``, ``place-top``,
``cts-top``, ``route-top``, ``eco-top``, ``final-top``, ``gds-top``,
``power-top`` and ``signoff-top`` run them in that order.

Every size is read from the slice's LEF view at run time. The floorplan,
pins, power grid and clock plan below carry the figures of run top 16
(release 1.0, on the slice of run L21, signed off from a clean clone of
commit fafd890); releases 1.1 to 1.4 (runs top 28, 45, 56 and 74) keep the
same outline, pins and grid, and release 1.5 (run top 76) changes no setting
of the floorplan and keeps the same outline. Stage margins gives releases 1.3
to 1.5 (the last table and the paragraph after it release 1.5) and Status
release 1.5, the sections Clock gates and Routing congestion give release
1.3, Port budgets and extraction and Wire values release 1.2, and ECO stage
and Cell count release 1.1, each with the later changes named by release.
Figures of other runs name their run.

Floorplan
---------

Die
~~~

The core is exactly as tall as the slice column, four slices of 63.72 um and
three channels of 2.5 um. The channels hold only the blocks' halos and no row:

    4 x 63.72 + 3 x 2.5 = 262.38 um, rounded up to 972 rows of 0.27 um = 262.44 um

Its width is the larger of two figures. At the starting utilization of 52.2%
(see below), the top's own area (cells at the size of their scan flip-flops,
2,103.6 um2, and five SRAMs of 20.33 by 166.6 um, 16,935.4 um2) over the core
less the four slice footprints (51,159.0 um2) gives

    (19,039.0 / 0.522 + 51,159.0) / 262.44 = 333.9 um.

The plan's columns, west to east, need about as much:

.. list-table::
   :header-rows: 1

   * - Column
     - Planned width (um)
     - Width in run top 16 (um)
     - Set by
   * - port buffer row
     - 4.5
     - 4.10
     - the west pins' buffers, 2,808 cells at 29% of its rows in run top 13
   * - slice column
     - 200.72
     - 200.72
     - the slice abstract
   * - west column
     - 10.9
     - 11.25
     - the directory's pins, the walker links and the handshake gates of
       ports 1 and 2
   * - SRAM row
     - 114.73
     - 114.73
     - 5 x 20.33, two pin channels of 6.0 and two gaps of 0.54
   * - east column
     - 3.0
     - 3.13
     - the turn of the crossing wires to their pins
   * - total
     - 333.85
     - 333.94
     -

The columns in the layout differ from the plan because the slices stand on a
grid of 0.576 um and the core is rounded to the site grid. At 52.0% the top's
own area sets a core 334.4 um wide and a die of 89,075 um2, 75 um2 over the
outline goal of 89,000 um2, because the slice's footprint is 15 um2 over the
one that the goal assumes. The plan therefore starts at 52.2%
(``level_utilization``), inside the half point that the targets check
allows. The core is 333.94 by 262.44 um inside a margin of 1.08 um, and the die
336.10 by 264.60 um (88,931 um2, aspect ratio 1.27). Sign-off's goals check
reads 88,931 um2 against the goal (run top 16).

Blocks
~~~~~~

The slices stand on a grid of 0.576 um across and 0.192 um up, and the SRAM
row on the same grid up, so that the blocks' pins on M4, M5 and M6 stay on the
top's tracks. The corners below are read from the final DEF of run top 16.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_slice0``
     - N
     - 5.184, 199.680
     - cluster port west, master port and walker links east
   * - ``u_slice1``
     - N
     - 5.184, 133.440
     - as ``u_slice0``
   * - ``u_slice2``
     - N
     - 5.184, 67.200
     - as ``u_slice0``
   * - ``u_slice3``
     - N
     - 5.184, 1.152
     - as ``u_slice0``
   * - ``u_directory.u_ram``
     - N
     - 217.152, 48.960
     - west, into the west column
   * - ``u_leaf0.u_ram``
     - FN
     - 238.022, 48.960
     - east, into the first pin channel
   * - ``u_leaf1.u_ram``
     - N
     - 264.352, 48.960
     - west, into the first pin channel
   * - ``u_leaf2.u_ram``
     - FN
     - 285.222, 48.960
     - east, into the second pin channel
   * - ``u_leaf3.u_ram``
     - N
     - 311.552, 48.960
     - west, into the second pin channel

The channels between the slices come out at 2.52, 2.52 and 2.33 um on that
grid. The slices are found as the instances of ``mmu_slice`` and the SRAMs as
those of ``fakeram7_2048x39``, the macro behind ``mmu_sram_2048x39``. The
directory is read first by every walk, so it faces the column where the walk
requests arrive. The leaf banks stand in two back-to-back pairs, so that each
pin channel serves two banks and the walker's leaf stage sits between them.
The row's middle is at the middle of the core's height, which leaves strips
of 47.9 um above and below it. Slices 1 and 2 face the row, and slices 0 and 3
face mostly the strips.

Keep-outs
~~~~~~~~~

No row lies within 1.08 um of a slice or an SRAM. Each SRAM pin channel
carries a placement blockage of 50% density from 2.08 um inside its edges,
so that the walker cannot fill the room that the hold buffers at the SRAM
inputs need. Those need about 50 ps at every corner, about five buffers on
each of the 52 inputs of an SRAM, 520 buffers in a channel of two SRAMs. M6 is
kept free of straps over the row and beside it, but for the pairs given under
Power grid.

Spare cells
~~~~~~~~~~~

From release 1.7 the floorplan stage places 35 groups of eighteen spare
cells in the top's own rows before global placement: a sparse base grid, and
denser grids over the control port, status and shootdown logic north-west of
the SRAM row, over the walker in the west column and along the SRAM row's
south edge. No group stands over a slice, an SRAM, a halo, an SRAM pin
channel or a channel between the slices. The plan and its figures are in
"Spare cells for metal-only changes".

Earlier floorplan
~~~~~~~~~~~~~~~~~

Runs top 1 to 11 used the floorplan that was signed off in run top 11. Its
slices were 179.23 by 71.28 um with channels of 11.5 um, and the slices'
channels turned around the SRAM row through a west column of 36 um, pin
channels of 12 um and an east column of 24 um. The die was 374.22 by 321.84 um
(120,439 um2), with the top's own utilization at 28.1% against 52%. It was
left because the columns beside the row and the turns around it, not the
cells, set its width, and the die was 35% over the outline goal. Of the three
attempts at the outline that followed (run records "Top 12: flatter slice,
columns sized by their use", "Top 13: slices 1 and 2 cross the SRAM row on M6"
and "Top 14: SRAM row against the south edge"), only top 13 met the goal and
reached a detailed route with no violation. The plan here is that of top 13
with the fixes of review round 3 of the design review.

Pin plan
--------

.. list-table:: Pins of run top 16 (spans from the die's south edge, on the
   north edge from its west edge)
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layers
     - Span (um)
   * - west
     - ``s0_axi_*``
     - 682
     - M4 388, M6 294
     - 200.7 to 262.3
   * - west
     - ``s1_axi_*``
     - 682
     - M4 388, M6 294
     - 134.5 to 196.0
   * - west
     - ``s2_axi_*``
     - 682
     - M4 388, M6 294
     - 68.3 to 129.8
   * - west
     - ``s3_axi_*``
     - 682
     - M4 388, M6 294
     - 2.2 to 63.8
   * - east
     - ``m0_axi_*``
     - 670
     - M4 382, M6 288
     - 224.5 to 263.0
   * - east
     - ``m1_axi_*``
     - 670
     - M4 382, M6 288
     - 144.4 to 201.1
   * - east
     - ``m2_axi_*``
     - 670
     - M4 383, M6 287
     - 78.2 to 134.9
   * - east
     - ``m3_axi_*``
     - 670
     - M4 383, M6 287
     - 1.7 to 40.1
   * - north
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 40
     - M5 21, M7 19
     - 206.5 to 216.5
   * - north
     - ``clk``, ``clk_div_phase``, ``rst_n``, ``rst_ctl_n``, ``scan_en``,
       ``test_mode``
     - 6
     - M5 4, M7 2 (``rst_n``, ``scan_en``)
     - 207.6 to 216.4 (``clk`` at 216.3)
   * - north
     - ``ctl_axi_*``, ``ctl_irq``
     - 107
     - M5 66, M7 41
     - 217.2 to 331.8

Each west pin stands at the height and on the layer of the slice pin that it
faces, so the cluster ports cross the port buffer row straight. The east pins
keep the slice's own east-edge order (R, W, B, AW, AR from north to south) on
every second track of M4 and of M6. The ports of slices 1 and 2, whose
channels cross the SRAM row, stand opposite their own slices' fabric pins and
are spread over 56.7 um each, the height that their 670 wires take on M6 over
the row, so that the wires reach their pins with short jogs in the 3-um east
column. Port 0 is packed down from the north end of the edge and port 3 up
from the south end, each in 38.6 um, and their channels reach them through the
strips. No pin stands on the south edge.

The scan, clock, reset and test ports stand over the west column, between the
slice column and the SRAM row, where repeaters can stand on the way to the
slices' pins at the east ends of their north edges. The control port stands
over the SRAM row, with the control block near it. Review round 3 found pin
density on every edge at most 42% of a layer's tracks (R3-8).

Channel plan
------------

Each slice's master port leaves its east edge as one channel of 670 wires
(R 265, W 291, B 8, AW 53, AR 53). The walker links add 69 wires of each slice
(walk, scan done, drained and status) and 153 wires that all four share (fill
and shootdown range). The channels of slices 1 and 2 cross the SRAM row on M6,
straight to their east pins. Those of slices 0 and 3 pass the row through the
north and south strips on M2 to M6 and turn on M3, M5 and M7 in the west and
east columns. Over an SRAM only M6 runs across, and the router's capacity cut
on M6 is 5% where every other layer's is 25% (``level_layer_adjustments``),
because M6 carries only straight wires there, with no pin or via.

.. list-table:: Capacity and demand, as measured in review round 3 (run top 13)
   :header-rows: 1

   * - Region
     - Layers
     - Capacity
     - Demand
   * - over the SRAM row, across
     - M6
     - 15.6 tracks a um, 2,603 over the row's 166.6 um, about 80 of them
       taken by seven strap pairs
     - 1,340 wires of slices 1 and 2, and about 270 of slices 0 and 3 and of
       the walker near the row's ends
   * - where a crossing channel leaves its slice, at the directory's west edge
     - M6
     - 14.8 tracks a um after the 5% cut
     - 14.6 wires a um, with 95 to 101% of the tracks used in slice 1's band after
       detailed route (R3-5)
   * - north or south strip, across
     - M2, M4, M6
     - 47.9 um of strip
     - one channel of 670 wires and the walker links
   * - west and east columns, up
     - M3, M5, M7
     - 70% and 72% of their raw tracks used after detailed route (R3-6)
     - the turns into the strips and into the east pins

At the router's cut of 25% on M6 the first global route of run top 13
overflowed 227 M6 edges at the directory's west edge, which the 5% cut
cleared. On run top 16 global route leaves 222 gcell edges one track over the
capacity that it keeps free for detailed routing, all within that reserve,
and detailed route ends with no violation. The columns have no tracks to
spare for an ECO that adds wire along them.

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
     - over the SRAM row one pair in four, in the west column beside the
       row one pair in two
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

M6 over the SRAM row is left to the channels that cross it. Temporary
obstructions keep the M6 straps off the row's height from 1.0 um west of the
row to 5.4 um east of it, but for one pair in four (``level_row_strap_step``),
so that seven pairs at 21.6 um cross the row in run top 16. M5 and M7 both run
up the die, so without M6 the row is fed only along its thin M5 straps from
its ends, 83 um from its middle, and the SRAM supply pins then dropped 106 mV
(run record "Top, static IR drop: M6 straps across the SRAM row"). The seven
pairs take about 80 of the 2,603 M6 tracks over the row.

The west column beside the row holds the densest cells of the top, and with
only the row's pairs across it the flow's analysis read 2.0 to 2.6% there in
the builds before run top 16 (R3-10). It therefore keeps one M6 pair in two
(``level_column_strap_step``), a pair every 10.8 um over the row's height,
and every second pair continues across the row. In run top 16 that is 15
pairs between 55.6 and 206.8 um.

Static IR drop
~~~~~~~~~~~~~~

The top's share of the drop is 2.0% of the supply (14 mV of 0.7 V at TT). The
supply is fed at the crossings of M9 and M8 straps of the same net on a
43.2 um grid, every fourth crossing, which stands for a bump array of that
pitch (48 points a net on this die). ``make power-top`` analyses the drop with
these feed points at the typical corner, with the kit's sheet and cut
resistances as sign-off takes them (0.38 to 1.27 ohm a square on M1 to M6,
0.401 on M7 to M9, 6.3 to 17.2 ohm a cut), since the platform's LEF gives
none.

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
slice's M6 pins near its middle, and the mesh pitch of 10.8 um keeps that
current near an M9 strap. At a pitch of 21.6 um sign-off read 2.03% at
``u_slice3`` (run top 8, sign-off run 3).

.. list-table:: Worst static drop, run top 16
   :header-rows: 1

   * - Analysis
     - Feed
     - VDD
     - VSS
   * - the flow's own (``power/ir.txt``)
     - 48 points a net on the 43.2 um grid
     - 8.50 mV (1.21%)
     - 8.80 mV (1.26%)
   * - sign-off
     - every M9 strap along its whole length
     - 8.99 mV (1.28%), at a cell by the row's north-east corner
     - 13.0 mV (1.86%), at ``u_slice3``

The flow's worst points lie in the west column, at clock buffers. Sign-off's
worst VSS point is the node near the middle of ``u_slice3`` at which it draws
that slice's whole current, 0.14 points under the top's share of 2.0%. With
the slice's own 0.62% on both rails (run L21), the two levels together drop
1.91% on VDD and 2.48% on VSS at sign-off, against the specification's 3% a
rail (the project's targets check). All these figures are estimates, since
the SRAMs' power is the specification's fixed figure.

Clock tree
----------

The clock enters on the north edge at x = 216.3 um, over the west column
between the slice column and the SRAM row. Most of the top's own registers are
in the east register slices, which placement puts in the north and south
strips, and the rest in the walker and the control block around the row. The
slices' ``clk`` pins stand at the east ends of their north edges, at
x = 189.0 um, 28 to 227 um from the root.

The tree builder takes each slice's ``clk`` pin as a sink whose insertion
delay is the clock tree path of the slice's timing view, so each slice gets a
branch of its own that reaches its pin that much ahead of the top's
registers (DR-10). A view taken before the slice has a tree carries its whole
clock net (about 2 pF) on the pin and no insertion delay. The clock stage then
hangs the slices on the root, and no timing on such views is meaningful. The
tree is built from the clock cells of the cell lists (LVT buffers, BUFx12f at
the root), with a skew limit of 25 ps, clusters of at most 24 sinks within
40 um, and no copies of clock gates, so that the constraints still find the
one gate of ``ctl_clk``. The clock gates are held in place while it builds
(section Clock gates). It is priced at M5's values, and its wires are set
to M4 and M5 (``level_clock_layers``). In run top 16 it has 381 buffers in up
to 13 levels for 4,151 sinks, and 56% of its drawn wire lies on M4 and M5 and
42% on M2 and M3 (10,700 um in all, ``route/wire_lengths.txt``).

The SRAM clock pins are taken off the net while the tree is built, because a
macro tree of their own clocked them far ahead of their registers. Each then
gets a twin of the nearest ungated leaf buffer, fed from the same net and
placed at its pin.

Once the tree is built, the SDC is read again (``clock_tree_built``), so that
the port budgets count from the registers' mean arrival. A balance step then
reads that mean at SS, takes the slice's insertion delay from the slice's
build (``final/final.insertion.txt``, 228.3 ps at SS for run L21) and sets
each slice pin's target to the difference, 167.8 ps in run top 16. It puts a
BUFx4f in front of every slice pin that is early by more than 6 ps, up to
three each, and stops the stage with an error where the mean is not above the
slice's insertion delay. In run top 16 it added one buffer, at ``u_slice0``,
and left the pins at 162.3 to 177.9 ps at SS. Setup and hold are repaired
after it.

.. list-table:: Clock arrival of run top 16 on the flow's extraction (ps),
   from ``final/clock_tree.txt``
   :header-rows: 1

   * - Pin
     - SS
     - FF
     - TT
   * - top registers, mean
     - 383.7
     - 230.7
     - 286.3
   * - ``u_slice0/clk`` to ``u_slice3/clk``
     - 150.5 to 165.0
     - 94.5 to 102.0
     - 114.5 to 124.7
   * - early branch (register mean less slice pin)
     - 218.7 to 233.2
     - 128.7 to 136.2
     - 161.6 to 171.8
   * - slice insertion delay, flow's extraction of run L21
     - 228.3
     - 139.6
     - 171.6
   * - table SRAMs
     - 399.2 to 431.5
     - 239.4 to 255.1
     - 297.5 to 319.0

By the slice's insertion delay, the slices' registers arrive between 4.9 ps
before and 9.6 ps after the top's mean at SS, and between 3.4 and 10.9 ps
after it at FF. The project's flat timing of the sign-off netlists, with the
slices' own parasitics, reads the mean arrival of each slice's registers
between 5.4 ps before and 7.3 ps after the top's at SS (383.1 to 395.8 ps
against 388.5 ps), and 6.0 to 12.0 ps after it at FF. Sign-off puts the port
registers within 25.5 ps of their mean at SS (limit 46.9 ps) and the worst
clock slew at 35.8 ps at TT (limit 60 ps).

Clock gates
-----------

The top has 54 clock gates: one for ``ctl_clk`` and 53 that hold the
registers of an enable, from 6 to 288 registers each (the east register
slices' data and control registers, the walker's pipeline and arbiter
entries, the control block, status and shootdown). The tree builder balances
each gate's branch against the rest of the tree, so a gate is clocked ahead
of the registers' mean by its branch below it: the gate's own delay and the
tree levels that its registers need. An enable that comes from a port has
then less than a cycle.

Bound. An east input counts 425 ps from the reference register, which stands
at the registers' mean arrival M. A gate with a branch B below it is clocked
at M - B, and at SS its check takes the 30 ps of setup uncertainty and about
40 ps of the cell's own setup. The enable's path p from the port into the
gate must then meet::

    425 + p <= 938 - B - 30 - 40, that is p + B <= 443 ps.

The east ready and valid enables run from the port pins through the port
buffer and two to four handshake gates, about 200 ps at SS where they cross
the die (197 ps on release 1.1). With the placement margin of 70 ps on top,
the branch below a gate fed from an east port is bounded to
B <= 443 - 200 - 70 = 173 ps, about four tree levels. A west input (375 ps)
leaves 50 ps more. Sign-off read release 1.1's gate of ``u_east2.u_r`` 32 ps
worse than this arithmetic (review R4-4): 15.6 ps of it was the flow's own
extraction and 3.5 ps its reference register, both since brought to
sign-off's reading (section Port budgets and extraction), and the rest the
enable's slower edge at the gate. The plan bounds the branch below a gate
fed from a port to 140 ps at SS. The gate of ``ctl_clk`` is exempt: its
enable comes from the divider's phase registers and has over 600 ps, and the
control block's gates stand below it (review R4-8).

Rule. Each gate stands at the median point of its registers
(``place_clock_gates`` in the flow library, right after global placement),
where the branch below it is as short as their spread allows, so that the
delay that balances its registers lies in front of the gate. Global placement
puts a gate beside its enable's logic: on release 1.1, ``u_east2.u_r``'s gate
stood 186 um from its 262 registers' median, at the port side of the row,
with six cell levels and 229 ps below it, and the enable from
``m2_axi_rvalid`` missed sign-off by 15.9 ps. Gates are not split by register
group: the tree builder runs without gate copies so that the constraints
find the one gate of ``ctl_clk``, and the equivalence run did not pair a
copied gate (a probe that copied ``u_east2.u_r``'s gate in release 1.1's
final netlist ended without an answer, the copy having no gate of the RTL to
stand for).

Region of ``u_east2.u_r``. Port 2's read data enter at the east edge beside
the SRAM row and leave at slice 2's east edge, so no side of the row is
nearer for its registers. Left free, the placer put 211 of them south of the
row, 22 north and 29 in the columns beside it (run top 47), a spread of
302 um with 209 ps of tree below the gate. The registers of ``u_east2.u_r``
are therefore kept to a region south of the row over the middle half of its
width (``level_placement_regions`` in the top's settings, applied before
global placement), clear of the west column and of port 3's pins at the
south end of the east edge. Such a region takes room from the other cells,
which the placer mostly keeps out of it: the whole north and south fields as regions for both crossing ports
(run top 49) pushed the walker apart and its placement read -2,467 ps, and a
region against the east edge (run top 48) pushed port 3's output buffers
away from their pins. On release 1.3 (run top 56) the registers span 62 um,
the branch is 77.4 ps at SS and the enable passes by +122.3 ps. Port 1's
read registers stand north of the row within 138 um (75.9 ps) without a
region. The gates fed from ports then had at most 131.3 ps below them
(``u_east3.u_r``). ``u_walk_pipeline.u_fill_gate`` has 147.3 ps below it; its
enable comes from a register with 356.6 ps of slack, so the bound does not
apply. Port 2's write registers are the next at risk: with a placement margin
of 85 ps (run top 55) their 288 registers, spread over 182 um, took four
levels and 161 ps below their gate, and the enable from ``m2_axi_wready``
missed by 27.3 ps. On release 1.5 (run top 76) their gate, that of
``u_east2.u_w``, has the largest branch of the gates fed from ports,
100.2 ps, followed by ``u_east3.u_r``'s at 97.8 ps, both within the plan's
140 ps.

Placement's model of the tree. Placement times on ideal clocks, where a gate
is clocked with its registers. It gets the tree's plan instead
(``apply_tree_model``): each gate's clock is advanced by its planned branch,
25 ps for the gate and 30 ps a level, with none for up to 16 registers, one
for up to 64 and three above (25, 55 and 115 ps), and the setup uncertainty
takes the planned skew of 25 ps on top of the constraints' 30 ps. An ideal
clock's latency on a pin passes on to every pin behind it, so each register
below a gate is held at the ideal edge by a latency of its own (review R4-1:
without it, a probe on release 1.1's placement read a register below
``u_east2.u_r``'s gate 100 ps early, and the first runs with the model,
L27 to L29 and top 32 to 34, moved every gated register with its gate). The
gate of ``ctl_clk`` is left out, since its clock is the source of
``ctl_clk``. The constraints that sign-off reads are not changed.

Each stage from placement on writes a table of every gate
(``place/clock_gates.txt``, ``cts/clock_gates.txt``,
``final/clock_gates.txt``): its registers, their spread, the gate's distance
from their median, the cell levels below it, at SS and at FF the gate's
clock, the registers' mean arrival and the branch between them (review
R4-9), and the enable's worst setup slack at SS with the pin where its path
starts.

Port budgets and extraction
---------------------------

Port budgets count from the register nearest the mean clock arrival, which
the constraints name as they are read. From the tree on, every stage reads
the constraints again once its parasitics are in (placement estimate, global
routes or extraction), as sign-off reads them after its own extraction; read
on a tree without wires, release 1.1's reference register stood 3.5 ps off
sign-off's at SS. The flow extracts as sign-off does: the open extractor on
the stage's DEF with the platform's via values, the extraction that the
views already used. On release 1.1 the router's own extraction read the
enable of ``u_east2.u_r``'s gate 15.6 ps sooner than sign-off's parasitics
(a long net's resistance in other segments), and the router's timer on
sign-off's parasitics read -16.6 ps where sign-off read -15.9 ps. The final
stage writes the reference register of each clock with its arrival and the
registers' mean at each corner (``final/port_references.txt``). Up to release
1.4 the hand-off views and the correlation records read the constraints
before the extracted wires, so their port budgets could name another
reference register than sign-off's (``u_plru.tree[100][0]`` in place of
``u_responses.write_last_local`` on release 1.4's slice). From release 1.5
both read the wires first.

Flow library
------------

The top is built with the flow library of the slice's physical plan (section
Flow library): the same technology setup, cell lists, layer settings and wire
fit, with the top's own settings in ``flow/mmu_top/setup.tcl``. It differs in
its layers (signals on M2 to M7, M8 and M9 for the supply only), in the
router's 5% cut on M6, and in its own scripts for the stages after placement
(``clock.tcl``, ``route.tcl``, ``eco.tcl`` and ``final.tcl`` in
``flow/mmu_top``). The final stage writes the extracted slack that the fit
and the correlation record compare. The top's fitted values and margins are
given below, and the slice's plan lists both levels side by side with the
runs that set them.

Wire values
-----------

The top takes the flow library's estimates and fit (the slice's physical
plan, sections Wire values and RC fit): per-layer values fitted against
extraction, the clock nets and the nets under 20 um on the placement
estimate at the route stage, and the target read on the route stage's
netlist against its extraction before the ECO. From release 1.5 the top's
estimates on global routes follow the extraction rules that sign-off's
extraction reads (``level_estimate_rules``), and the per-layer values serve
only the placement estimates and the nets that stay on them. The drawn
values were fitted on run top 13 and the global-route values on run top 18,
and again on run top 36 against the open extraction that every stage has
made since run top 32 (section Port budgets and extraction).

Release 1.0 read 81.1% within 30 ps at its final stage. The misses came from
the tree: its global routes ran 39% longer than its drawn wires (14,903
against 10,700 um), and the estimate read the registers' clocks 55 ps late on
average, 20 ps at the slices' clock pins and up to 81 ps at the walker's
registers. Three attempts followed, each from a cause read in the reports:

.. list-table:: Attempts at the RC fit of the top (share within 30 ps of the 2,000 latest endpoints)
   :header-rows: 1

   * - Run
     - Change
     - Top
     - Slice
   * - top 16 (release 1.0)
     -
     - 81.1% (final netlist on stored routes 63.5%)
     - 99.0%
   * - top 17
     - clock nets on the placement estimate
     - 87.7% (86.0%); 95.2% on top 16's netlist
     - 99.1%
   * - top 18
     - fit weighted by each net's capacitance
     - 90.7% (87.0%)
     - 90.8%
   * - top 20
     - nets under 20 um on the placement estimate, global-route values fitted
       on the other nets
     - 95.5% (94.8%)
     - 99.3%

The third attempt meets the target on the route stage's netlist, and the
later runs that set the stage margins read 93.2% to 97.9% on the same
estimate (run record "Top 28: release 1.1"). What remains off lies mostly on
long wires: single-layer wires of the top extract at 0.13 to 0.24 fF/um
between the 10th and the 90th percentile, so one value per layer leaves about
20% on such a wire, and a repair that works on the estimate leaves among the
latest endpoints the paths that it reads too fast.

On release 1.1 (run top 28) the top reads 96.6% within 30 ps (mean +2.7 ps,
spread 17.3 ps), and the final netlist beside it 96.5%, so the fit meets its
target at both levels.

Release 1.2 (run top 40) reads 92.2% (mean -4.0 ps, spread 14.9 ps), under
the target. Its worst endpoints, 58 to 72 ps off, are ``u_status``'s fault
code, ``u_slice2``'s read data and the m2 port's address outputs, where the
global-route estimate reads less slack than the extraction. The runs with
the same values read 92.2% to 97.0% (top 39 to 44), and the fit stands in the
open items (run record "Top 45: release 1.2").

Release 1.5 (run top 76) reads 97.8% on the route stage's netlist with the
estimates on the extraction rules, 94.7% with the per-layer values and 93.0%
with the platform's, and the slice reads 98.8%. The records up to release
1.4 read the constraints before the extracted wires (section Port budgets
and extraction). Read in sign-off's order, release 1.4's route netlist gives
94.8%, not 88.7%. Over the nine builds with the rules (runs top 75 to 83)
the fit read 89.7% to 97.8%, so the rules raise the fit of a netlist by
about two points but do not narrow the spread between builds (run record
"Top 75 to 83: the top's global-route estimate against extraction").

Routing congestion
------------------

Every tree and route stage writes its global routes, and ``make survey``
gives their usage by region and layer, a map and the nets that global route
sends round (run record "Global-route crowding and detours"). The west column
is the most crowded region: on run top 56's route stage it uses 51.9% of its
free M3 tracks, 46.6% of M5 and 48.5% of M7 (41.9% over M2 to M7, against
44.5% on release 1.2), and the east column follows with 31.0%. The fields
north and south of the row stay near 22%, and only M7 crosses the slices.
The column widths are kept, since the die stands at the outline goal and the
west column, the only one that could give width to the east column, is the
fuller one. Release 1.3 lowered the detours (991 nets and 27,981 um of excess
on the route stage, against 1,331 nets and 39,387 um) and took them off the
latest paths, through the region of ``u_east2.u_r`` and the tree's repairs
on fresh global routes.

Stage margins
-------------

Each stage that repairs setup aims at a margin of 1 to 1.5 times the slack
that is lost before the next repair can act, and at 0 where the next stage
gains. A loss is the WNS at SS after a stage's own repair less the WNS at SS
that the next stage with a repair reads before its repair, and after the last
repair the next reading is sign-off's (run record "Stage margins of both
levels"). ``make check-margins``, one of the project's own checks in ``make
signoff``, reads these figures from the final build and sign-off's report of
the same DEF, and judges every margin against its window.

Tree to route. The tree stage repairs setup and hold on global routes in up
to three rounds, each ended by a fresh global route of the repaired design,
and stops once a fresh route reads no setup below the margin and no hold
below 0 (``repair_on_global_routes`` in the flow library). It writes the last
route's segments, and the route stage reads them in place of a global route
of its own, so both stages read the same routes. On release 1.2 the route
stage routed the tree's database afresh, which read 0.1 to 49.5 ps below the
tree's own repaired routes (38.2 ps on top 45). A repair's own incremental
routes keep the overflow that it adds (8,419 tracks after the tree's hold
buffers on run top 48), and on run top 52 a last repair on them gained
nothing (-39.7 ps), so the stage ends on a fresh route. Fresh routes of the
same design read far apart after each repair: five rounds on run top 51 read
-56, -3, -37, -5 and -11 ps.

.. list-table:: Setup margins of release 1.3 and the losses of run top 56 (ps)
   :header-rows: 1

   * - Stage
     - Setting
     - Setup margin
     - Hold margin
     - After, next reading, loss
   * - placement
     - ``level_place_setup_margin``
     - 70
     -
     - +61.5, -21.7 (tree, global routes), 83.2 (0.84 times, fails)
   * - clock tree and repair on global routes
     - ``level_clock_setup_margin``
     - 0
     - 15
     - -12.7, -12.7, 0 (passes)
   * - global route and repair
     - ``level_route_setup_margin``
     - 4
     - 10
     - +4.7, +7.3, a gain of 2.6 (fails, since the margin is not 0)
   * - ECO on the routed database
     - ``level_eco_setup_margin``
     - 0
     - -0.1
     - +7.1, +7.4 at sign-off, a gain of 0.2 (passes)

The placement and route margins were each set from the loss of the run
before and missed on the next (run record "Stage margins of both levels"):
with placement margins of 110, 70 and 85 ps the loss was 61.6, 83.2 and
90.7 ps (runs top 53, 54 and 55), and with route margins of 0, 4 and 0 ps the
route stage lost 3.5 ps, gained 2.6 ps and gained 14.1 ps. The placement
repair still ends near +60 ps whatever its margin, and the loss follows the
first fresh global route after the tree (-2.3 to -35.8 ps on runs top 53 to
57). With every margin 10 ps higher (run top 57) the placement loss rose by
11.2 ps and the final setup by 9.4 ps. The misses stand in the open items.

.. list-table:: Margins of release 1.4 and the losses of run top 74 (ps)
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
     - Setup: after, next reading, loss
   * - placement
     - 122
     -
     - +39.0, -27.9, 66.9 (1.82 times, fails)
   * - clock tree and repair on global routes
     - 0
     - -0.1
     - -34.9, -34.9, 0 (passes)
   * - global route and repair
     - 0
     - -0.1
     - +1.9, +14.5, a gain of 12.6 (passes)
   * - ECO on the routed database
     - 0
     - -0.1
     - +15.9, +17.7 at sign-off, a gain of 1.8 (passes)

Release 1.4 set the placement margin from the spread of the loss over three
builds of its flow at 70 ps (106.3 to 121.6 ps, runs top 66, 68 and 69): at
122 ps the loss still spread from 53.1 to 151.1 ps over five builds (runs
top 70 to 74). The route stage's next stage gained in each of those builds,
so its margin is 0. The hold column and its rule are in the run record
"Stage margins of both levels"; the ECO's hold margin misses it by 0.1 ps.

Up to release 1.3 hold was repaired to 15 ps after the tree and to 10 ps on
the global routes, and read +3.8 ps at FF on the flow's extraction of run top
56. From release 1.4 both repairs take -0.1 ps, as the ECO's does, and the ECO
mends at the ends that miss what the tree and the route stage lose to the
routed wires (8.9 to 19.5 ps at the worst end, runs top 59, 60, 62 to 64, 66
and 68 to 72). The former margins put 7,841 hold buffers into run top 56, where a hold account
of its final database finds 4,128 pins behind them of which 466 miss hold
without them (run record "Hold buffers and repeaters of both levels").

.. list-table:: Margins of release 1.5 and the losses of run top 76 (ps)
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
     - Setup: after, next reading, loss
   * - placement
     - 70
     -
     - +38.3, -107.3, 145.6 (0.48 times, fails)
   * - clock tree and repair on global routes
     - 0
     - -0.1
     - +6.8, +6.9, a gain of 0.1 (passes)
   * - global route and repair
     - 0
     - -0.1
     - +7.0, -8.7 (the ECO's first reading, on extracted wires), 15.6
       (fails)
   * - ECO on the routed database
     - 0
     - -0.1
     - +4.4, +14.2 at sign-off, a gain of 9.8 (passes)

Release 1.5 puts the estimates on global routes on the extraction rules
(section Wire values) and the placement margin back to 70 ps. Over the nine
builds with the rules (runs top 75 to 83) the placement loss spread from 51
to 146 ps. At 143 ps, the margin that holds two of the three losses of runs
top 76 to 78 within 1 to 1.5 times, the build without a step missed setup by
38.2 ps (run top 82), so the margin stays at 70 ps. The placement repair
ends at +35 to +41 ps whatever its margin. The loss arises when the tree is
built, on a few paths whose clocks the tree draws late or early (run record
"Top 75 to 83: the top's global-route estimate against extraction"). Every
hold margin of the top passes on run top 76. The tree reads -2.6 ps after
its repair and at the next reading, the route stage +0.6 ps and then
-10.1 ps, which the ECO repairs again, and the ECO +0.6 ps, with +1.4 ps at
sign-off. The top holds 749 hold buffers (547 on release 1.4), and each
slice 949 as before.

The top's own four scan chains are ordered leaf by leaf after the tree, as
the slice's are (section Scan of the slice's physical plan): on release 1.4
(run top 74) 1,735 of their links ran between leaves and 319 did after the
order, and on release 1.5 (run top 76) 1,754 and 314.

ECO stage
~~~~~~~~~

The last repair runs on the routed database, after detailed route and
before fill (``make eco-top``). The stage extracts the routed wires, repairs
setup, then the scan enable's slew (below) and setup again, then hold on the
extracted parasitics, legalizes the cells that it added and routes their
nets again, first by an incremental global route and then by detailed
route. It writes ``eco/eco.odb`` with its own reports, and
the final stage fills that database and extracts it again. The margins are
``level_eco_setup_margin`` and ``level_eco_hold_margin``, or the route
stage's margins where these are not set. The repair of electrical limits
stays out, as on the global routes, but for one pass with the case analysis
lifted for the scan enable's tree (see below). The fit of the global-route
estimates is read against the extraction before the repair, which is of the
same netlist.

The hold repair pads every end that meets its margin narrowly whenever the
margin is 0 or more. On release 1.0 the ECO stage took a hold margin of
10 ps, found 14 ends under it, and added 1,914 hold buffers and resized 637
cells. Release 1.1 repairs hold at the tree and the route stage and gives the
ECO a hold margin of -0.1 ps, so that it mends only ends that miss. On run
top 28 it found none, added no hold buffer, and its only changes were the 96
buffers and 126 resized cells of the scan enable's slew repair (below).
From release 1.4 hold comes after that slew repair, in the stage and in each
of its later slew rounds: the slew repair also gives sharper edges to the
drivers of nets into the slices, and on run top 60 it resized hold cells to
faster buffers after the hold repair had ended at +0.2 ps, which left hold at
-15.1 ps. From release 1.5 setup is repaired again after each slew repair,
before hold. On run top 75 a BUFx2 that the slew repair put on the long net
of ``scan_out[14]`` left it at -109.3 ps, with no setup repair after it.

The scan enable is constant in the functional mode, so its tree is repaired
for slew with the case analysis of ``scan_en`` and ``test_mode`` lifted, once
after the tree and once more in the ECO stage with a slew margin of 30%. The
sign-off run from a clean clone of ffa9b43, which had only the first pass,
failed its electrical check on 32 enable pins of ``u_east2`` at SS, the worst
at 384 ps against 320 ps, where the flow's extraction had found 10. The second
pass found 39 pins over the limit less its margin and added 107 buffers on
101 nets, and the run ended at +20.0 ps of setup and +15.4 ps of hold on the
flow's extraction, with no router violation. Sign-off then read no pin over
its limit, the worst at 263 ps.

Cell count
----------

The top synthesizes to 11,501 standard cells of its own beside the four slices
and the five table SRAMs, and holds 29,422 after its ECO stage, 2.56 times as
many. The cells are counted as the slice's physical plan describes (section
Cell count), and the run record "Cells by class: mmu_top" gives every class
after every stage. The figures here are those of the release 1.1 build of
commit 8658810 (layouts L26 and top 28).

.. list-table:: Standard cells of the top, release 1.1 build
   :header-rows: 1

   * - Class
     - Synthesis
     - Placement
     - Final
   * - flip-flops
     - 4,147
     - 4,147
     - 4,147
   * - other cells of synthesis
     - 7,354
     - 7,299
     - 7,284
   * - setup repair buffers and remapped gates
     - 0
     - 5,976
     - 6,214
   * - port and slice scan-out buffers
     - 0
     - 4,669
     - 4,685
   * - electrical repair buffers
     - 0
     - 351
     - 448
   * - clock tree and clock-pin buffers
     - 0
     - 0
     - 499
   * - hold buffers
     - 0
     - 0
     - 6,145
   * - **standard cells**
     - **11,501**
     - **22,442**
     - **29,422**

The top's own logic is small against its boundary of 5,561 port bits, 3.5
times the slice's, with the slices' pins besides. Placement adds 10,941 cells:
port buffers on 1,931 of the 2,819 inputs and 2,738 of the 2,742 outputs,
5,910 setup repair buffers with 66 remapped gates in place of 55 cells of
synthesis, and 351 electrical repair buffers. The data channels cross the die
between the slice column and the east edge within a fixed latency, and a query
of the final DEF of the same build finds 4,502 of the 6,136 setup repair
buffers on paths that run, through buffers alone, from a port or a slice
output or to a port or a slice input.

The tree stage adds 490 clock buffers, a clock-pin buffer in front of each of
the five table SRAMs and each slice, a buffer behind each of the 16 slice scan
outputs, 3,499 hold buffers and 28 setup repair buffers. The route stage's
repair on global routes adds 2,646 hold buffers and 198 setup repair buffers.
The ECO stage adds no hold buffer, because it mends only the ends that miss
hold and found none. Its slew repair of the scan enable's tree adds 96 buffers
on 94 nets and resizes 126 cells. Hold buffers make up a fifth of the top's
cells at the end. The same query puts 2,398 of them in front of 1,562 slice
input pins, 2,189 in front of 1,122 flip-flop data inputs and 1,196 on 600
scan chain links.

Release 1.0 (layouts L21 and top 16) synthesized to the same 11,501 cells and
held 30,879 after its ECO stage, which added 1,914 hold buffers. Release 1.1
holds 1,457 fewer. Its tree and route stages add 258 more hold buffers than
release 1.0's and its tree 109 more clock buffers, against the 1,914 that its
ECO stage no longer adds.

Design as placed
~~~~~~~~~~~~~~~~

The specification plans about 112,000 instances and 21 SRAMs (section
Hierarchy): four slices of about 25,000 cells with four 256x34 SRAMs each, and
about 12,000 cells of the top's own with five 2048x39 SRAMs. The design's
count adds four times the slice's standard cells to the top's.

.. list-table:: The design against the specification's plan, release 1.1 build
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
     - As placed
     - As routed
   * - cells of one slice
     - 25,000
     - 26,421
     - 30,933
     - 35,555
   * - cells of four slices
     - 100,000
     - 105,684
     - 123,732
     - 142,220
   * - cells of the top
     - 12,000
     - 11,501
     - 22,442
     - 29,422
   * - **cells of the design**
     - **112,000**
     - **117,185**
     - **146,174**
     - **171,642**
   * - SRAMs
     - 21
     - 21
     - 21
     - 21
   * - taps and end caps, not counted above
     - not planned
     - 0
     - 15,299
     - 15,299

The 21 SRAMs are as planned, and synthesis lands within 5% of the plan, the
slice 5.7% over it with ``PMT_DEPTH`` 6 and the top 4.2% under it. As placed
the design holds 31% more cells than planned, and as routed 53% more, because
the plan counts the cells of the function and the layout adds cells for the
boundaries and for timing. As placed these are 10,569 port buffers, 17,210
setup repair buffers with 1,302 remapped gates and 1,911 electrical repair
buffers, less 2,003 cells of synthesis that the repair and the scan stitching
took out. A data bit from a cluster port to a fabric port passes up to four
port buffers, into and out of the top and into and out of its slice. After
placement the clock trees add 1,763 buffers and the hold repairs 23,369 hold
buffers, about one in seven cells of the routed design. Fillers are not
counted either. Release 1.0 held 167,983 cells as routed, 3,659 fewer, with
1,279 fewer in each slice and 1,457 more in the top.

Status
------

Run top 76 (release 1.5) reaches a filled, routed GDS with the slice's own
layout merged in and no router violation, with +4.4 ps of setup at SS and
+0.6 ps of hold at FF on the flow's extraction. Sign-off passes both levels
on a fresh clone of 98e5663. The top has +14.2 ps of setup at SS, +1.4 ps of
hold at FF in the functional mode and +0.5 ps in shift, 1.17% of drop on
VDD and 1.86% on VSS, 215.36 mW on the workload and the die of 88,931 um2.
The slice is layout L48, as on release 1.4, with +0.4 ps and +1.5 ps. The
routed design holds 152,771 standard cells, 1.36 times the plan's 112,000
(section Design as placed). Every gate fed from a port has at most 100.2 ps
below it, within the plan's 140 ps, and its enable passes. The top's RC fit
reads 97.8% against 95% (section Wire values). The project's own checks
miss two of the top's stage margins, placement and global route (section
Stage margins), and four of the slice's, so the design is not closed
against all of its targets. The SRAMs' timing views are typical only, so
every figure that touches them is an estimate.
