Physical plan
=============

The translation slice ``mmu_slice`` is hardened once and placed four times at
the top. It is a block of 200.72 by 63.72 um with its four way SRAMs in one row
against the south edge, the cluster port on the west edge, the fabric port and
the walker, fill, shootdown and status ports on the east edge, and clock,
reset, test and scan at the east end of the north edge. Signals use M2 to M6,
and the slice's supply pins are its M6 straps. The figures below are those of
the closing layout, run L21, built and signed off from a clean clone of commit
fafd890 on the RTL of 0ebf1c3 with ``PMT_DEPTH`` 6. Figures of other runs name
their run.

Flow library
------------

Both levels are built by one small Tcl library, driven by make
(``flow/flow.mk``). ``flow/lib`` holds the stages (setup, floorplan,
placement, clock tree, global route, final, views) and their shared
procedures for scan, reports and wire settings. Each stage reads the last
stage's database and writes its own, and make redoes a stage when the
content of one of its inputs changes. ``flow/LEVEL`` holds what belongs to
one block: ``setup.tcl`` with its settings by stage (the ``level_*``
variables, ahead of the library's own setup), ``floorplan.tcl`` and
``pdn.tcl``, and where the block needs them its own ``clock.tcl`` and
``eco.tcl``. The top runs the library's stages through placement and its own
scripts after that, on the same setup. The parts below are those that
another block takes unchanged: the technology setup, the cell lists, the
layer limits, the wire values and the stage margins, each with the runs that
set it.

Technology setup
~~~~~~~~~~~~~~~~

``flow/lib/setup.tcl`` reads the installed ASAP7 platform where it lies and
only narrows it. The libraries are the kit's NLDM views of the AO, OA,
SIMPLE, INVBUF and SEQ cells in all three threshold voltages, with the
technology LEF and the cell LEFs of the same release.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Wires
     - Used for
   * - slow
     - SS, 0.63 V, 100 C
     - max RC
     - setup
   * - fast
     - FF, 0.77 V, 0 C
     - min RC
     - hold
   * - typical
     - TT, 0.70 V, 25 C
     - typical RC
     - views, power

ASAP7 has one set of wire data, so the max, min and typical RC of the
estimates are the same values. The SRAM views are typical only and serve all
three corners, with a derate of 10% in place of 5% on their cells.

``flow/setup/cell_lists.py`` writes the cell lists into the build folder
(``setup/``) from the names in the kit's own SS Liberty files, so a list can
only hold cells that the kit has, and it fails where a list would be empty.
``make flow-lists`` runs it, and every stage reads its output.

.. list-table::
   :header-rows: 1

   * - List
     - Contents
     - Reason
   * - dont-use (layout)
     - the platform's bar on ``*xp*`` and ``*x1p*`` cells, DFFHQx4,
       negative-edge flip-flops and scan flip-flops, latches, DFFASRHQNx1
     - routing; DFFHQx4 has no scan twin and no scan flip-flop has an
       asynchronous reset
   * - dont-use (synthesis)
     - the layout list, SDFH and ICG cells
     - scan flip-flops are swapped in after the floorplan, clock gates come
       only from the RTL's ``mmu_clock_gate``
   * - clock cells
     - BUFx4, BUFx6f, BUFx8, BUFx12f, CKINVDCx8, CKINVDCx12, ICGx2 to ICGx4,
       LVT
     - clock tree
   * - hold buffers
     - BUFx2, HB1xp67 to HB4xp67, RVT
     - hold repair, which alone frees the delay cells: at FF HB4xp67 gives
       about 40 ps in 0.102 um2 and HB3xp67 30 ps in 0.087, against 15 ps in
       0.073 for BUFx2, the most delay per area in the kit's buffers, and
       RVT the least leakage; BUFx2 stays for loads that a hold cell drives
       too slowly

The generated lists hold 237 cells (dont-use for layout), 279 (dont-use for
synthesis), 9 (clock cells) and 5 (hold buffers).

SLVT cells may make up at most 32% of the instances. ``checks/slvt_share.py``
counts them by cell name in a netlist, and CI runs it on the slice's
synthesized and placed netlists (``check-slvt-slice``). On the netlists of
runs L21 and top 16 (release 1.0, clean clone of fafd890) it reads as below;
on the final netlists of release 1.1 (L26 and top 28) it reads 7.8% and 3.3%:

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``mmu_slice``
     - ``mmu_top``
   * - synthesized
     - 3.7% (987 of 26,421)
     - 0.6% (65 of 11,501)
   * - final
     - 7.2% (2,472 of 34,276)
     - 5.9% (1,813 of 30,879)

The top's figures are not checked in CI.

Layer limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock
     - Supply
   * - ``mmu_slice``
     - M2 to M6 (M1 inside cells only)
     - M4 and M5
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``mmu_top``
     - M2 to M7
     - M4 and M5
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh, pins on M9

Each level's setup gives its layers (``level_min_layer``,
``level_max_layer``, ``level_clock_layers``), and every stage sets them with
``set_routing_layers`` after it reads its database. Both levels price the
tree's wires at M5's values and set them to M4 and M5. Global route takes 25% of the capacity of every signal layer for
pin access and detailed routing (``level_layer_adjustment``), except M6 at the
top, where it takes 5% (``level_layer_adjustments``), because M6 there carries
long straight wires across the SRAM row with no pin. One procedure of the
library applies these cuts wherever a global route runs, in the flow and in
the correlation scripts. Sign-off holds each level to its top signal layer and
its supply layer.

Wire values
~~~~~~~~~~~

Every stage before extraction estimates wires with per-layer values. They
start from the platform's own fit on four other designs (its
``setRC.tcl``) and are replaced, layer by layer, by values fitted against
extraction of this block's routed layouts with the platform's rules. From
runs L27 and top 32 on, every stage extracts as sign-off does, with the open
extractor on the stage's DEF and the platform's via values
(``extract_wires``); the router's own extraction split the wires into other
segments and read a long net's far pin up to 7 ps sooner (run record "Top
40: release 1.2"). The fit
is a least-squares fit, over the signal nets with more than 1 um of wire and
without the clock nets, of each net's extracted capacitance (to ground and
coupled) against its length on each layer, and of the sum of its resistors
against its lengths and its vias (``flow/lib/rc_fit.py``). The lengths come
from the router's wire-length report, once from the detailed route and once
from the global route. Placement and the tree estimate wires from placement,
so they take the fit on the detailed route's lengths, which are the wires'
own (``level_layer_rc``). The via terms came out near 0 ohm, so vias keep
the platform's values. Signal wires without a layer are estimated at the mean
of the level's signal layers and clock wires at M5's values. M1 keeps the
platform's 70.4 ohm/um and no capacitance.

The stages between the tree and detailed routing (the slice's global route,
the top's route stage) estimate each net on its global route, with two
exceptions that take the placement estimate with the drawn wires' values
(``estimate_global_routes`` in ``flow/lib/setup.tcl``). The clock nets are
the first. The tree's leaf nets are routed on the signal layers, and their
global routes detour through the 0.57 um gcells round the flip-flops: on the
release 1.0 top they ran 39% longer than the drawn wires and read the
registers' clocks 55 ps late on average, where the placement estimate reads
them 13 ps late with a spread of 3.6 ps (run record "Top 17: the clock nets on
the placement estimate at global route").
The second are the signal nets whose pins span less than 20 um, whose global
routes run 26 to 64% longer than their drawn wires for the same reason. The
global-route values (``level_groute_layer_rc``) are fitted only on the nets
that the global-route estimate serves. Before the global route the router
reads the timing of the stage before on the placement estimate, since it
orders the nets by their slack.

.. list-table:: Fitted values, R in ohm/um and C in fF/um
   :header-rows: 1

   * - Layer
     - Platform R, C
     - Slice, drawn: R, C
     - Slice, global: R, C
     - Top, drawn: R, C
     - Top, global: R, C
   * - M2
     - 46.2, 0.185
     - 29.7, 0.201
     - 17.1, 0.213
     - 29.7, 0.183
     - 23.5, 0.179
   * - M3
     - 36.3, 0.154
     - 31.3, 0.166
     - 20.9, 0.068
     - 31.3, 0.207
     - 25.0, 0.174
   * - M4
     - 20.3, 0.189
     - 18.1, 0.204
     - 15.0, 0.200
     - 18.0, 0.197
     - 22.4, 0.181
   * - M5
     - 19.3, 0.172
     - 19.0, 0.140
     - 15.3, 0.092
     - 19.0, 0.188
     - 18.0, 0.160
   * - M6
     - 11.9, 0.176
     - 11.9, 0.175
     - 11.5, 0.200
     - 11.9, 0.189
     - 15.6, 0.185
   * - M7
     - 12.5, 0.147
     -
     -
     - 12.5, 0.182
     - 17.1, 0.157

The drawn values were fitted on runs L15 (``make correlate-slice``) and
top 13 (``make rc-fit-top``) against the router's own extraction, and the
global-route values on runs L31 (3,753 nets) and top 36 (10,020 nets)
against the open extraction. The top's drawn values fitted again on the open
extraction of run top 40 (M5 0.167 fF/um for 0.188) left runs top 41 and 42
at -48.9 and -34.2 ps and were not kept. The low capacitance of the slice's
global M3 and M5 is what a plain fit gives where those layers' lengths go
with other layers' on the same nets; the fit is judged by the slack it
predicts, below. The resistances of the drawn wires agree
between the levels, since both are fitted against the same extraction rules.
A fit that weighted each net by its capacitance was tried and dropped
(run record "Top 18: a fit weighted by each net's capacitance").

RC fit
~~~~~~

The target is read one way at both levels. The netlist that the flow's last
global route estimated (the slice's clock-tree netlist, the top's netlist
after the route stage's repair) is timed at SS on the global-route stages'
estimate, and again on its extraction once it is detailed-routed and before
any repair on extracted wires changes it. Of the 2,000 endpoints with the
least extracted setup slack, 95% must read within 30 ps. The flow reports it
at each level's final stage (``final/rc_fit.txt``), and ``make
correlation-records`` writes the records ``runs/slice_correlation.rst`` and
``runs/top_correlation.rst`` from the same netlists, with the platform's
values beside the fitted ones and the endpoints farthest off. The targets
check reads the records' slacks.

Beside it, the records give the final netlist on the same global routes, as
the ECO's incremental route left them, against the final extraction. That is
not the target's reading, because no global-route stage saw that netlist: the
ECO's hold buffers and resized cells enter it with routes that no estimate
was judged on. On a routed database the router returns the routes stored
with it, so no fresh global route of the final netlist is made.

On release 1.1 (runs L26 and top 28, the build of commit 8658810) both levels
meet the target:

.. list-table::
   :header-rows: 1

   * - Level
     - Within 30 ps, platform values
     - Within 30 ps, fitted values (the target's reading)
     - Mean and spread, fitted (ps)
     - Final netlist beside it
   * - ``mmu_slice``
     - 96.9%
     - 99.5%
     - -8.2, 7.7
     - 99.2%
   * - ``mmu_top``
     - 93.9%
     - 96.6%
     - +2.7, 17.3
     - 96.5%

Release 1.0 read 99.0% and 81.1% the same way, and 63.5% at the top on the
final netlist.

Release 1.2 (runs L32 and top 45), on the open extraction that every stage
now makes and with the global-route values fitted on it, reads 99.1% at the
slice (mean -10.8 ps) and 92.2% at the top (mean -4.0 ps, spread 14.9 ps),
so the top misses the target; its runs with the same values read 92.2% to
97.0% (the top's physical plan, section Wire values).

Release 1.3 (runs L38 and top 56), with the same values, reads 99.8% at the
slice and 93.8% at the top on the records (95.1% on the flow's final stage).
The flow's final stage read 92.7% to 95.5% on runs top 50 to 55. A fit on
run top 53 moved no layer's values by more than 4%, so they were kept; the largest differences
follow the crowding of the columns beside the SRAM row (run record
"Global-route crowding and detours").

Stage margins
~~~~~~~~~~~~~

Each stage that repairs setup aims at a margin over 0 ps at the slow corner,
sized to the slack that is lost before the next repair can act. The target is
1 to 1.5 times that loss, and 0 where the next stage gains. A loss is the WNS
at SS after a stage's own repair less the WNS at SS that the next stage with a
repair reads before its repair. After the last repair the next reading is
sign-off's setup slack at SS on the same final DEF. A stage without a repair
of its own, such as the slice's global route, adds its loss to the stage
before it. The readings are the ``setup_wns`` lines of the stage figures
(``STAGE.figures.txt``), and the run record "Stage margins of both levels"
lists which report serves each stage. ``make check-margins``, one of the
project's own checks in ``make signoff``, reads them from the final build,
reads the margins from each level's ``setup.tcl``, and fails where a margin
lies outside its window or a report is missing.

The tree's repair ends on global routes: after the repair on the placement
estimate, the tree stage repairs setup and hold on global routes in up to
three rounds, each ended by a fresh global route of the repaired design, and
stops once a fresh route meets the setup margin and 0 ps of hold
(``repair_on_global_routes`` in the flow library). It writes the last route's
segments, and the global-route stage reads them in place of a global route
of its own. On release 1.2 the global-route stage routed the tree's database
afresh and read 39.9 ps lower (L32), with single long nets sent round.

The slice's margins of release 1.3 are 7 ps for placement and 0 for the
tree, the global route and the repair on extracted wires, set from the
losses of the runs before (runs L34 to L36, run record "Top 56: release
1.3"). The tree's and the ECO's hold repairs keep the setup margin of their
stage. On run L38 and its sign-off report the check reads:

::

    stage             before   after  margin    loss  ratio  window          loss to
    placement          -57.5   +29.1       7    +7.0   1.00  7.0 to 10.5     clock tree
    clock tree         +22.1   -15.8       0     0.0      -  0               global route
    global route       -15.8   -15.0       0   -22.8      -  0               detailed route
    detailed route      +7.8    +7.6       0    -3.6      -  0               sign-off

(read from the stage figures of run L38 and its sign-off report, +11.2 ps at
SS)

Every stage lies in its window, the placement with no room to spare: its
loss was 3.0, 6.4 and 7.0 ps with margins of 9, 4 and 7 ps (runs L34 to
L36). The tree now ends below 0 on its global routes, and detailed route
gains 22.8 ps on them.

.. list-table:: Setup margins at SS (ps), with the losses that the margin
   check reads on runs L38 and top 56
   :header-rows: 1

   * - Stage
     - ``mmu_slice``
     - Its loss, L38
     - ``mmu_top``
     - Its loss, top 56
   * - placement
     - 7
     - 7.0 (1.00 times, passes)
     - 70
     - 83.2 (0.84 times, fails)
   * - clock tree and repair
     - 0
     - 0 (passes)
     - 0
     - 0 (passes)
   * - global route and repair
     - 0
     - a gain of 22.8 (passes)
     - 4
     - a gain of 2.6 (fails, since the margin is not 0)
   * - detailed route or ECO, and repair
     - 0
     - a gain of 3.6
     - 0
     - a gain of 0.2

The top's losses and readings are in its own physical plan (section Stage
margins).

Up to release 1.3 hold was repaired to 5 ps after the slice's tree and 10 ps
on its extracted wires, and to 15 ps after the top's tree and 10 ps on its
global routes. From release 1.4 every hold repair of both levels takes a
margin just under 0 (-0.1 ps), so that it pads only the ends that miss hold:
at 0 and over the layout tool also pads ends that meet hold narrowly. The
hold that an end loses between the tree and the routed design is mended by
the last repair on extracted wires, which sign-off reads alike, at the ends
that then miss. The hold column of the margin table (run record "Stage
margins of both levels") sets this rule, and the run record "Hold buffers
and repeaters of both levels" gives the runs: the slice's former margins cost
1,414 hold buffers (runs L39 and L41), where its last repair then added 9.
Hold repair alone may use the kit's hold cells (the hold-buffer list): the
flow frees them for each hold repair and bars them again after it.

Taking the library to another block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new block takes the library in these steps:

1. its design description (``designs/NAME.json``) and its constraints by
   mode (``constraints/NAME.func.sdc`` and ``NAME.shift.sdc``);
2. ``flow/NAME/setup.tcl`` with its macros, layers, utilization, densities
   and margins, which sources ``flow/lib/setup.tcl`` last, and its
   ``floorplan.tcl`` and ``pdn.tcl``;
3. a first run to the final stage with the platform's wire values (no
   ``level_layer_rc``) and the margins above as a start;
4. the fit on that routed layout (the rule of
   ``build/flow/NAME/correlate/fit.tcl`` in ``flow/flow.mk``), copied into
   ``level_layer_rc`` and ``level_groute_layer_rc``, a new run, and
   ``flow/lib/correlation_record.py`` on its final database to show the 95%;
5. the losses read from the stage figures (``STAGE.figures.txt``, setup WNS
   at SS) of the fitted runs, and each margin set to 1 to 1.5 times the loss
   to the next stage, or 0 where the next stage gains, and ``make
   check-margins`` run on the final build.

Sizes
-----

Utilization of a level is its own standard-cell and SRAM area over its core
area less the footprints of the partitions placed in it. The slice starts at
52%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - standard cells
     - 5,001.1 um2
     - synthesized area of 26,420 cells, flip-flops counted at the size of
       their scan twins
   * - SRAMs
     - 1,500.2 um2
     - 4 x 8.93 x 42.00 um
   * - core area
     - 12,505.3 um2
     - (5,001.1 + 1,500.2) / 0.52 = 12,502.6 um2, on the site grid
   * - core height
     - 62.64 um (232 rows)
     - see below
   * - core width
     - 199.64 um
     - core area over height, on the 0.054 um site grid
   * - die
     - 200.72 x 63.72 um, 12,789.8 um2
     - core plus 0.54 um on every side

The die meets the slice's outline goal of 12,800 um2, which stands for the
specification's starting utilization of 52% with the core margin (sign-off's
goals check on run L21: 12,790 um2).

The height is set by the top. At the top's outline of about 89,000 um2 and
1.2 to 1, its slice column may be about 270 um tall, which leaves about 65 um
for each of four slices with channels of a few um. A core of 232 rows gives a
top core of 262.44 um with channels of 2.5 um (the top's physical plan derives
it). Every wire that crosses the slice from west to east passes the way row
either on M6 over the SRAMs or in the strip above it, so the height also sets
that capacity. At 62.64 um the
strip between the row's halo and the core's north edge is 18.6 um and holds
18.6 / 0.048 = 387 M4 tracks and 18.6 / 0.064 = 290 M6 tracks, beside the 656
M6 tracks over the SRAMs. The first 57-um slice overflowed by 1,574 tracks
(run L3), with the ways in two facing pairs, so that the channels crossed an
outer SRAM on M6. With the outer ways facing outwards (run L8) the global route
of run L21 ends with 197 tracks over on 192 gcell edges, none short of tracks,
and detailed route ends with no violation.

Floorplan
---------

.. list-table:: Way SRAMs (``fakeram7_256x34``), found by master name and
   sorted by instance name, from the final DEF of run L21
   :header-rows: 1

   * - Way
     - Lower left (um)
     - Orientation
     - Pins face
   * - 0
     - 73.008, 0.576
     - N
     - west, the open logic area
   * - 1
     - 83.938, 0.576
     - FN
     - east, the central channel
   * - 2
     - 107.868, 0.576
     - N
     - west, the central channel
   * - 3
     - 118.798, 0.576
     - FN
     - east, the open logic area

The four SRAMs stand side by side in the middle of the width, against the
south core edge (lifted 0.036 um so that their M4 pins lie on tracks). All
their pins are on one edge, on M4. Ways 1 and 2 face each other across a
central channel of 15 um, and ways 0 and 3 face the open areas on either
side. Each way's read registers stand at its pins: those of ways 1 and 2 in
the central channel, those of ways 0 and 3 just west and east of the row.
Ways 0 and 1, and ways 2 and 3, stand back to back with a gap of 2 um. With
pins facing inward in two channels, as first planned, each channel's wires
had to cross an outer SRAM on M6 and overflowed there (run L8 in the runs
table shows the change).

.. list-table:: Keep-outs
   :header-rows: 1

   * - Keep-out
     - Extent
     - Purpose
   * - row halo
     - 2.0 um around every SRAM, which also clears the gaps between the
       SRAMs that stand back to back
     - a lane free of cells along each pin edge, where the pins' wires fan
       out on M2 and M4 (run L13)
   * - partial blockage, 50%
     - the central channel, and the 8 um west of way 0 and east of way 3,
       each 1 um inside the rows' ends and 42 um tall
     - room for about five hold buffers on each of the 44 input pins of
       every SRAM, about 20 um2 an SRAM
   * - M6 strap keep-out
     - the SRAM row, 73.0 to 127.7 um across and up to 44.5 um high, but
       for one strap pair in two
     - M6 over the SRAMs carries the W and R datapaths and the lookup wires

Pin plan
--------

Pins are placed by query of the port names. On the west and east edges each
channel gets a stretch of the edge in proportion to its pin count, in the same
order from north to south on both edges, so that the R and W buses cross
straight through the strip and over the SRAMs. Pins lie on M4 (track pitch
0.048 um) and M6 (0.064 um). The east edge, the fuller one, holds 892 pins
(512 on M4 and 380 on M6) in 61.7 um, and the west edge 682 (388 and 294).

.. list-table:: Pins of run L21, stretches in um above the die's south edge
   :header-rows: 1

   * - Edge
     - Channel
     - Pins
     - Stretch (um)
   * - west
     - ``s_axi_r*``
     - 265
     - 38.7 to 62.7
   * - west
     - ``s_axi_w*``
     - 291
     - 12.4 to 38.7
   * - west
     - ``s_axi_b*``
     - 8
     - 11.7 to 12.4
   * - west
     - ``s_axi_aw*``
     - 59
     - 6.4 to 11.7
   * - west
     - ``s_axi_ar*``
     - 59
     - 1.0 to 6.4
   * - east
     - ``m_axi_r*``
     - 265
     - 44.4 to 62.7
   * - east
     - ``m_axi_w*``
     - 291
     - 24.3 to 44.4
   * - east
     - ``m_axi_b*``
     - 8
     - 23.7 to 24.3
   * - east
     - ``m_axi_aw*``
     - 53
     - 20.0 to 23.7
   * - east
     - ``m_axi_ar*``
     - 53
     - 16.4 to 20.0
   * - east
     - ``walk_*``
     - 21
     - 14.9 to 16.4
   * - east
     - ``fill_*``
     - 120
     - 6.6 to 14.9
   * - east
     - ``sd_*``
     - 35
     - 4.2 to 6.6
   * - east
     - ``stat_*``
     - 46
     - 1.0 to 4.2
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - 12
     - 183.76 to 199.60 um from the west edge, on M5 (``clk`` at 183.85)

Clock, reset, test and scan stand in the last 16 um of the north edge, next
to the east edge. At the top the channels between the slices are 2.5 um and
hold no rows, so the top reaches these pins from its column east of the
slices, where its repeaters can stand.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 5.4
   * - M5 over the SRAMs
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 1.35
   * - M6
     - horizontal straps, VDD and VSS 0.096 um apart; the slice's supply pins
     - 0.288
     - 5.4

The M5 straps run over the SRAMs at a quarter of the core's pitch and join
their M4 supply bars. Three M6 strap pairs, one in two, cross the SRAM row and
join those M5 straps, and the others stop at the row. That costs about 32 of
the 656 M6 tracks over the SRAMs. The cells beside and between the SRAMs reach
the M6 straps through the M5 straps. The top joins the slice's M6 pins from
its M7 straps.

The static drop may be at most 1.0% of the supply in the slice, with 3 mW for
each way SRAM. With no M6 strap over the row, the SRAMs were fed only down
their M5 straps from the row's top, and sign-off read 32.7% on VDD and 20.7%
on VSS at ways 0 and 1 (run L16). With the crossing pairs and the denser M5,
sign-off reads 0.62% on VDD (4.36 mV, at the clock buffer of way 2) and 0.62%
on VSS (4.31 mV, at a leaf clock buffer beside the row) on run L21, fed over
the 18 M6 pin shapes of each net. Both figures are estimates, since the SRAMs'
power is the specification's fixed figure.

Clock
-----

The tree is built after placement from the LVT clock buffers of the
generated list (BUFx4 to BUFx12f, no inverters, so every net carries the clock
upright), with a BUFx12f at the root. It is priced with M5's wire values, and
its wires are set to M4 and M5. It aims at 40 ps of slew at the register clock pins and
at most 30 ps of skew at the slow corner. The RTL's clock gates take the LVT
ICG of the same drive, and their branches are balanced against the ungated
ones. Run L21 has 349 tree buffers in up to eight levels for 8,503 sinks.

Each of the 34 clock gates goes to its registers' median point after global
placement, and placement times each gate's clock advanced by a planned
branch: the gate's 30 ps at SS and 25 ps a tree level, none up to 16
registers, one up to 80 and two above (30, 55 and 80 ps), with the planned
skew of 30 ps added to the setup uncertainty and the registers held at the
ideal edge (``place_clock_gates`` and ``apply_tree_model`` in the flow
library; the top's physical plan, section Clock gates, gives the reasoning).
On run L32 every gate stands within 1.0 um of its registers' median after
placement and within 17.2 um after the tree, which moves gates a little, and
no branch is longer than 96.5 ps at SS; the worst enable has +33.8 ps. The
slice's tree is left to place its gates, unlike the top's.

The four way SRAMs leave the clock net while the tree is built, because the
tree builder would give them a tree of their own, clocked ahead of the
registers. Each is then hung on the register tree beside the leaf whose
buffer stands nearest its clock pin, through a copy of that leaf buffer
driven from the same net. The SRAM's clock pin carries 25 fF, and on the leaf
itself it slowed the leaf's edges to 58.6 ps at the typical corner, against
sign-off's 60 ps (run L15). With its own buffer the worst clock pin of the
slice reads 43.0 ps at the typical corner at sign-off (run L21). The SRAMs
ask 50 ps of hold at every input, and hold repair adds the delay.

The insertion delay is the mean arrival of the clock at the register clock
pins, measured from the pin ``clk`` on the extracted routed layout. It is the
slice's insertion delay target, by which the top drives each slice's ``clk``
pin early:

.. list-table:: Insertion delay of run L21 (ps)
   :header-rows: 1

   * - Corner
     - Sign-off
     - The flow's extraction (``final/final.insertion.txt``)
   * - slow
     - 233.7
     - 228.3
   * - typical
     - 178.3
     - 171.6
   * - fast
     - 147.2
     - 139.6

The top's clock stage takes the flow's figure at the slow corner. Moving the
clock pin from the middle of the north edge to its east end lengthened the
tree from 195.9 to 221.9 ps at SS (runs L18 and L19), since it now starts at
the die's north-east corner and reaches 180 um to the west. The skew between registers is 16.8 ps,
and the port registers lie within 8.5 ps of the mean at every corner
(sign-off, run L21). After the tree the constraints are read again with the
database marked as having a tree, so the port budgets count from the tree's
mean arrival.

Port budgets
------------

The top's budgets are the specification's. The slice's are derived from them.
All delays count from the mean clock arrival at the registers
(``at_mean_arrival``), every input is driven by BUFx2_ASAP7_75t_R and every
output carries 5 fF, and every minimum delay is 0.

.. list-table:: Top, functional mode (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``s*_axi_*``
     - ``clk``
     - 375
     - 375
   * - ``m*_axi_*``
     - ``clk``
     - 425
     - 425
   * - ``ctl_*``
     - ``ctl_clk``
     - 940
     - 940
   * - ``clk_div_phase``
     - ``clk``
     - 469
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 469
     - 469
   * - ``rst_n``, ``rst_ctl_n``
     - none
     - at most 938 to the synchronizer, no hold check
     -

``clk_div_phase`` comes from the SoC's divider register on the same clock
and the scan ports carry no function in ``func``, so each gets half the
period. The resets are asynchronous and enter two-register synchronizers. In
``shift`` every data port gets 2,000 ps, a fifth of the 10 ns period, and the
resets keep their bound.

.. list-table:: Slice, functional mode (ps)
   :header-rows: 1

   * - Ports
     - Input
     - Output
     - Derivation
   * - ``s_axi_*``
     - 450
     - 450
     - the top's 375 outside its pins, plus 75 for the top's port buffer and
       under 20 um of wire to the slice's west edge
   * - ``m_axi_*``, ``walk_*``, ``fill_*``, ``sd_*``, ``stat_*``
     - 610
     - 610
     - register to register across the die: of 908 ps (period less setup
       uncertainty) the top takes 610 for the route across or around its
       SRAM row and its register's setup, and the slice keeps 298 for its
       port register and port buffer
   * - ``rst_n``
     - 300
     -
     - the top's synchronizer and its spread to four slices take 300, which
       leaves the slice 608 for its own reset tree
   * - ``scan_in``, ``scan_out``
     - 469
     - 469
     - half the period, as at the top

The slice has 458 ps from a west pin to its S0 register and 298 ps from its
port registers to the east pins. In ``shift`` every slice port gets 2,000 ps.

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

Up to release 1.3 every minimum delay of the slice was 0, so the slice padded
each input for data that reaches its pin when its registers' clock does, and
the top padded the same paths again in front of the slice pins wherever the
real data came earlier. From release 1.4 a minimum input delay is the top's
earliest arrival at FF at the pins of its group, against the slice registers'
mean clock arrival, less 10 ps. ``make hold-account``
(``flow/lib/boundary_arrival.tcl``) reads that arrival on the top's final
database with all of the top's hold buffers taken out, over the pins of all
four slices: the clock at each slice's ``clk`` pin, midway between early and
late, plus the slice's own mean insertion delay at FF.

.. list-table:: Earliest arrival at FF against the slice registers' clock (ps), and the minimum input delay taken
   :header-rows: 1

   * - Inputs
     - run top 55
     - run top 56 (release 1.3)
     - run top 74 (release 1.4)
     - run top 76 (release 1.5)
     - minimum input delay
   * - ``m_axi_*``
     - +21.6
     - +21.6
     - +13.2
     - +13.6
     - 11
   * - ``walk_*``
     - +42.8
     - +39.1
     - +36.2
     - +40.9
     - 29
   * - ``fill_*``
     - +23.1
     - +23.2
     - +17.4
     - +17.5
     - 13
   * - ``sd_*``
     - +23.5
     - +19.8
     - +18.4
     - +23.1
     - 9
   * - ``rst_n``
     - +66.5
     - +68.6
     - +68.5
     - +80.9
     - 0
   * - ``s_axi_*``
     - -18.3
     - -19.2
     - -3.4
     - -19.5
     - 0
   * - ``scan_in``
     - -8.9
     - -14.8
     - -1.7
     - -16.9
     - 0

Runs top 55 and 56 differ by at most 3.7 ps, so the 10 ps margin holds the
spread between builds of the top and leaves the slice's own hold uncertainty
and derates untouched. The later tops moved ``m_axi_*`` down by 8.4 ps and
8.0 ps (releases 1.4 and 1.5), which leaves 2.2 ps and 2.6 ps above its
minimum delay; the delays were set from release 1.4's top and were not
changed for release 1.5, whose slice is the same layout. The shift constraints take the same minimum delays
for these four groups, since in shift the top drives them from the same
logic: read with the top's shift constraints the earliest arrivals are the
same on run top 56 and 21.6 ps or more on run top 70. The flow repairs hold in
the functional mode alone, so no group may have a lower minimum delay in
shift than in func. The reset stays at 0 in both: in shift the top's reset
reaches the slices untimed, so sign-off's shift mode holds the slice's reset
input to a minimum delay of 0, and the first recording run of release 1.4,
which took 56 ps for it in func only, failed the slice's hold in shift
there (-28.1 ps at FF), together with 233 ends behind the east inputs whose
shift constraints still had 0. The east inputs come from the top's register slices,
walker and fill logic across the die, whose paths reach the slice pins
20 ps and more after the slice's registers are clocked. ``s_axi_*`` and
``scan_in`` come straight from the top's ports through its port buffers and
arrive before the slice's registers: their minimum delay stays 0, the slice
pads its own paths up to that point, and the top pads the 15 to 19 ps that it
alone sees in front of the pin, so each part of the need is padded once, at
the level that sees it. Taking their derived figure (about -29 ps) into the
slice instead would move the top's padding into every branch behind the
pin, where each input fans out to two registers on average. The top's own
budgets are unchanged. The project's flat check times every boundary path of
the routed design at FF through both levels' netlists and parasitics, so it
would show a boundary endpoint that these budgets leave short.


Scan
----

After the floorplan every DFFHQNxN is replaced by the SDFHxN of the same
threshold voltage, by an odb script. ASAP7's scan flip-flop has only QN, so
the chains invert. After the first global placement the flip-flops are
stitched into four chains in bands of rows from north to south
(``level_scan_bands rows``). Each chain first takes the flip-flop nearest its
``scan_in`` pin as its head and the one nearest its ``scan_out`` pin as its
tail, then runs west along the north half of its band and back east along its
south half. The ports' paths inside the slice are then short, since the scan
pins stand at the east end of the north edge.

From release 1.4 the tree stage orders each chain again once the tree is
built and before any repair (``order_scan_chains_by_leaf`` in
``flow/lib/scan.tcl``). A chain keeps its flip-flops, its head and its tail,
and takes its flip-flops leaf by leaf: the leaves follow in the order in
which the location order first reached them, and each leaf's flip-flops keep
their location order. A link between two flip-flops on one leaf net has no
skew to pay for. On the chains stitched by location alone 5,179 of the slice's
8,413 links ran between leaves, and every chain link that hold repair
buffered was one of them (1,148 buffered links on run L43, none of the 3,234
links within a leaf). The order leaves 533 links between leaves, and the
links that placement's setup repair had moved behind an inverter of synthesis
and one of its own become direct again. The chains read back whole from their
ports after the order, or the stage fails.

.. list-table:: Chains of run L21
   :header-rows: 1

   * - Chain
     - Flip-flops
   * - 0, 1, 2
     - 2,126 each
   * - 3
     - 2,125

With chains that only ended at the east edge, the clock-to-output arc of a
``scan_out`` pin in the slice's slow timing view was 416 ps (run L20). Ending
each chain at the flip-flop nearest its pin took it to 338 ps (run L21), which
the top's scan paths need within their half-cycle budget. The slice has no
synchronizer, so no chain can end on one. ``scan_en`` is constant in the
flow's functional constraints, so a fanout limit of 24 gives it its buffer
tree for shift. The project's scan shift simulation in ``make signoff`` passed
through all four chains of the final netlist (8,503 flip-flops) in the run
from the clean clone of fafd890.

Spare cells
-----------

From release 1.7 the floorplan stage places 54 groups of eighteen spare
cells over the slice's core before global placement, denser east of the way
SRAMs, where the control, admission, pending-miss table and fill logic lie,
and north of them over the outstanding counters. The group, its ties, the
grids, the distances from the control registers and the area are derived in
"Spare cells for metal-only changes". The spare flip-flops stand off the
chains, so the chains keep their lengths above.

Cell count
----------

The slice synthesizes to 26,421 standard cells beside its four way SRAMs and
holds 35,555 once routed, 1.35 times as many. ``make cell-records``
classifies every instance of the synthesized netlist and of each stage's
database with ``flow/lib/cell_classes.tcl``. A cell of synthesis keeps its
name through the flow. The cells that the layout adds are told by the names
that the layout tool's commands give them, and the repeaters that the flow's
own scripts place are told by what they drive. Taps, end caps and fillers are
counted apart from the standard cells, and an instance that no rule knows
fails the target. The run record "Cells by class: mmu_slice" gives every
class after every stage. The figures here are those of the release 1.1 build
of commit 8658810 (layout L26).

.. list-table:: Standard cells of the slice, release 1.1 build
   :header-rows: 1

   * - Class
     - Synthesis
     - Placement
     - Final
   * - flip-flops
     - 8,503
     - 8,503
     - 8,503
   * - other cells of synthesis
     - 17,918
     - 17,431
     - 17,431
   * - setup repair buffers and remapped gates
     - 0
     - 3,134
     - 3,134
   * - port buffers
     - 0
     - 1,475
     - 1,475
   * - electrical repair buffers
     - 0
     - 390
     - 390
   * - clock tree and SRAM clock-pin buffers
     - 0
     - 0
     - 316
   * - hold buffers
     - 0
     - 0
     - 4,306
   * - **standard cells**
     - **26,421**
     - **30,933**
     - **35,555**

Placement adds 4,512 cells. All 742 outputs and 733 of the 844 inputs get a
port buffer. The setup repair adds 2,825 buffers and 309 remapped gates in
place of 486 cells of synthesis, and the fanout limit of 24 gives the
high-fanout nets 390 buffers. The tie cell that held the scan outputs low goes
when the chains are stitched.

The tree stage adds 312 clock buffers, a clock-pin buffer in front of each
SRAM and 3,400 hold buffers. Global route adds no cell, and the final stage's
repair on extracted wires adds 906 more hold buffers, so hold buffers make up
12% of the routed slice. A query of the final DEF of the same build, which
follows each hold buffer through any further hold buffers to the pins that it
feeds, puts 2,494 of them on 2,378 scan chain links, 956 in front of 455 input
port buffers, 761 in front of 665 flip-flop data inputs and 55 in front of
SRAM inputs. A chain link runs from one flip-flop's QN straight to the next
one's SI, and an input's minimum delay of 0 counts from the registers' mean
clock arrival. Neither path has enough delay of its own to meet the hold
uncertainty of 10 ps and the repair's margin.

Release 1.0 (layout L21) synthesized to the same 26,421 cells and held 34,276
once routed. Release 1.1 holds 1,279 more, mostly 968 more hold buffers, 241
more setup repair buffers and 127 more remapped gates. Its placement repairs
setup to a margin of 45 ps in place of 35 ps, and its setup repair buffers
stay at 2,825 through the tree stage, where release 1.0's tree stage took 121
out.

Routing leaves 1,079 flip-flops and 4,192 other cells of synthesis on another
master than synthesis gave them, the scan swap not counted, and the tree
stage resizes all 34 clock gates.
