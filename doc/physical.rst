Physical plan
=============

The translation slice ``mmu_slice`` is hardened once and placed four times at
the top. It is a block of 179.23 by 71.28 um with its four way SRAMs in one row
against the south edge, the cluster port on the west edge, the fabric port and
the walker, fill, shootdown and status ports on the east edge, and clock,
reset, test and scan on the north edge. Signals use M2 to M6, and the slice's
supply pins are its M6 straps. The figures below are those of the current
routed layout (runs table, run L17), on the RTL of 0ebf1c3 with
``PMT_DEPTH`` 6. The floorplan's sizes have not changed since run L13.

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
     - hold repair, which alone frees the delay cells

The generated lists hold 237 cells (dont-use for layout), 279 (dont-use for
synthesis), 9 (clock cells) and 5 (hold buffers).

SLVT cells may make up at most 32% of the instances. ``checks/slvt_share.py``
counts them by cell name in a netlist, and CI runs it on the slice's
synthesized and placed netlists (``check-slvt-slice``). On the build of runs
L17 and top 11 it read:

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``mmu_slice``
     - ``mmu_top``
   * - synthesized
     - 3.7% (987 of 26,421)
     - 0.6% (65 of 11,501)
   * - final
     - 7.1% (2,464 of 34,572)
     - 1.9% (608 of 32,684)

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
     - M2 to M7, priced at M5's values
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh, pins on M9

Each level's setup gives its layers (``level_min_layer``,
``level_max_layer``, ``level_clock_layers``), and every stage sets them with
``set_routing_layers`` after it reads its database. Global route takes 25% of
the capacity of every signal layer for pin access and detailed routing
(``level_layer_adjustment``). Sign-off holds each level to its top signal
layer and its supply layer.

Wire values
~~~~~~~~~~~

Every stage before extraction estimates wires with per-layer values. They
start from the platform's own fit on four other designs (its
``setRC.tcl``) and are replaced, layer by layer, by values fitted against
extraction of this block's routed layouts with the platform's rules. The fit
is a least-squares fit, over the signal nets with more than 1 um of wire and
without the clock nets, of each net's extracted capacitance (to ground and
coupled) against its length on each layer, and of the sum of its resistors
against its lengths and its vias (``flow/lib/rc_fit.py``). The lengths come
from the router's wire-length report, once from the detailed route and once
from the global route. Placement and the tree estimate wires from placement,
so they take the fit on the detailed route's lengths, which are the wires'
own (``level_layer_rc``). The global route runs short nets through gcell
centres and reads longer wires, most on M3, so its estimates take the fit on
its own lengths (``level_groute_layer_rc``). The via terms came out near
0 ohm, so vias keep the platform's values. Signal wires without a layer are
estimated at the mean of the level's signal layers and clock wires at M5's
values. M1 keeps the platform's 70.4 ohm/um and no capacitance.

The slice's values were fitted on run L15 (``make correlate-slice``) and the
top's on its routed layout before run top 8 (``make rc-fit-top``, commit
0cd28d3).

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
     - 18.0, 0.175
     - 29.7, 0.158
     - 20.5, 0.135
   * - M3
     - 36.3, 0.154
     - 31.3, 0.166
     - 18.6, 0.076
     - 31.3, 0.164
     - 21.5, 0.153
   * - M4
     - 20.3, 0.189
     - 18.1, 0.204
     - 16.2, 0.192
     - 18.1, 0.140
     - 21.8, 0.143
   * - M5
     - 19.3, 0.172
     - 19.0, 0.140
     - 19.5, 0.126
     - 19.0, 0.163
     - 19.1, 0.152
   * - M6
     - 11.9, 0.176
     - 11.9, 0.175
     - 14.4, 0.173
     - 11.9, 0.150
     - 17.4, 0.152
   * - M7
     - 12.5, 0.147
     -
     -
     - 12.5, 0.158
     - 17.7, 0.148

The resistances of the drawn wires agree between the levels, since both are
fitted against the same extraction rules. The capacitances differ because
the slice's wires run denser beside their neighbours than the top's long
channel wires.

``make correlation-records`` measures the fit on one routed netlist per
level: it routes the final database globally again, times the 2,000 endpoints
with the least extracted setup slack at SS on the estimates, once with the
platform's values and once with the fitted ones, and compares them with the
extracted slack. The records are ``runs/slice_correlation.rst`` and
``runs/top_correlation.rst``. On the build of runs L17 and top 11 (provisional
records):

.. list-table::
   :header-rows: 1

   * - Level
     - Within 30 ps, platform values
     - Within 30 ps, fitted values
     - Mean and spread, fitted (ps)
   * - ``mmu_slice``
     - 90.6%
     - 99.8%
     - -3.6, 6.8
   * - ``mmu_top``
     - 76.2%
     - 98.1%
     - +5.0, 10.9

The target is 95%.

Stage margins
~~~~~~~~~~~~~

Each stage that repairs setup aims at a margin over 0 ps at the slow corner,
sized to the slack that the next stage loses. The target is 1 to 1.5 times
that loss. The table gives the setup slack at the slow corner as each stage
ends and as the next one first reads it: run L14 with the platform's wire
values, and runs L16 and L17 with the fitted ones.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reading
     - L14 (ps)
     - L16 (ps)
     - L17 (ps)
     - Margin (ps)
   * - placement
     - placement estimates, ideal clock
     - +68.3
     - +62.9
     - +64.7
     - 50
   * - clock tree
     - placement estimates, propagated clock, before repair
     - +16.8
     - +24.5
     - +35.2
     -
   * - clock tree
     - after setup and hold repair
     - +17.8
     - +0.6
     - +19.3
     - 30
   * - global route
     - global-route estimates
     - -31.9
     - +22.4
     - +24.2
     - none
   * - detailed route
     - extracted by the flow, before repair
     - +11.3
     - +17.9
     - +26.9
     -
   * - detailed route
     - extracted by the flow, after repair
     -
     - +17.2
     - +26.8
     - 10
   * - extraction
     - sign-off
     - +27.1
     - +16.3
     - +27.6
     -

.. list-table:: Slack lost to the next stage (ps)
   :header-rows: 1

   * - From
     - To
     - L14
     - L16
     - L17
     - Margin over the loss, L16 and L17
   * - placement
     - clock tree
     - 51.5
     - 38.4
     - 29.5
     - 1.3 and 1.7
   * - clock tree
     - global route
     - 49.7
     - -21.8
     - -4.9
     - no loss
   * - global route
     - detailed route
     - -43.2
     - 4.5
     - -2.7
     - no margin, none needed
   * - detailed route
     - sign-off extraction
     - -15.8
     - 0.9
     - -0.8
     - no loss beyond 1 ps

A negative loss is a gain. With the fitted values the placement margin of
50 ps is 1.3 and 1.7 times the loss to the tree, about the upper end of the
target, and stays until more runs narrow the loss. Global route no longer
loses slack against the tree (with the platform's values it lost 49.7 ps,
run L14), so the tree's stage needs no margin for the wires that follow. Its
30 ps serve the hold repair in the same stage instead, which takes setup
slack where cells make room for hold buffers. In run L17 setup repair reached
+38.5 ps, and the 2,520 hold buffers that followed took it back to +19.3 ps.
The later stages lose under 5 ps each. The repair on extracted wires
keeps 10 ps because of hold, not setup: sign-off read 2.4 to 8 ps less hold
than the flow in runs L15 to L17, because the two count input delays from
different registers near the mean clock arrival.

The margin table of the library, with the loss that each margin was set
against, is then:

.. list-table:: Setup margins at SS (ps)
   :header-rows: 1

   * - Stage
     - ``mmu_slice``
     - Its loss to the next stage, L17
     - ``mmu_top``
     - Its loss to the next stage
   * - placement
     - 50
     - 29.5 (1.7 times)
     - 80
     - 72.6 (1.1 times)
   * - clock tree and repair
     - 30
     - -4.9, a gain
     - 6
     - 19.4 (0.3 times)
   * - global or detailed route and repair
     - 10
     - -0.8, a gain
     - 0
     - -21.2, a gain

The top's losses and readings are in its own physical plan (section Stage
margins). Hold is repaired to 5 ps after the slice's tree and 10 ps on its
extracted wires, and to 15 ps after the top's tree and 10 ps on its global
routes. Four of the six setup margins lie outside the window of 1 to 1.5
times the loss: the slice's placement (1.7 times), the slice's tree and
route, which keep a margin where the next stage gains, and the top's tree
(0.3 times). The margin table is therefore not settled. It is to be set again from the losses of the closing
layouts.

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
   to the next stage, or 0 where the next stage gains.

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
     - 5,001.0 um2
     - synthesized area of 26,416 cells, flip-flops counted at the size of
       their scan twins
   * - SRAMs
     - 1,500.2 um2
     - 4 x 8.93 x 42.00 um
   * - core area
     - 12,502.3 um2
     - (5,001.0 + 1,500.2) / 0.52
   * - core height
     - 70.20 um (260 rows)
     - see below
   * - core width
     - 178.15 um
     - core area over height, on the 0.054 um site grid
   * - die
     - 179.23 x 71.28 um
     - core plus 0.54 um on every side

The plan's first estimate was 186 by 57 um for 25,000 cells. At a core height
of 57.24 um the way row (42 um tall) left a strip of 14.7 um beside it, and
the first global route overflowed by 1,574 tracks, 1,279 of them on M6 at the
way row (run L3). Every wire that crosses the slice from west to east passes
the way row either on M6 over the SRAMs or in the strip, so the height sets
that capacity. At 70.2 um the strip is 27.6 um and holds 27.6 / 0.048 = 575
M4 tracks and 27.6 / 0.064 = 431 M6 tracks beside the 656 M6 tracks over the
SRAMs. The taller slice also brings the die nearer the outline of 1.2 to 1:
four slices of 71.28 um and three channels of 12 um give a die about 321 um
tall.

Floorplan
---------

.. list-table:: Way SRAMs (``fakeram7_256x34``), found by master name and
   sorted by instance name
   :header-rows: 1

   * - Way
     - Lower left (um)
     - Orientation
     - Pins face
   * - 0
     - 62.262, 0.576
     - N
     - west, the open logic area
   * - 1
     - 73.192, 0.576
     - FN
     - east, the central channel
   * - 2
     - 97.122, 0.576
     - N
     - west, the central channel
   * - 3
     - 108.052, 0.576
     - FN
     - east, the open logic area

The four SRAMs stand side by side in the middle of the width, against the
south core edge (lifted 0.036 um so that their M4 pins lie on tracks). All
their pins are on one edge, on M4. Ways 1 and 2 face each other across a
central channel of 15 um, and ways 0 and 3 face the open areas on either
side. Each way's read registers stand at its pins: those of ways 1 and 2 in
the central channel, those of ways 0 and 3 just west and east of the row.
Ways 0 and 1, and ways 2 and 3, stand back to back with a gap of 2 um. With pins facing inward in two
channels, as first planned, each channel's wires had to cross an outer SRAM
on M6 and overflowed there (run L8 in the runs table shows the change).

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
     - the SRAM row, 62.3 to 117.0 um wide and up to 44.5 um high, but
       for one strap pair in two
     - M6 over the SRAMs carries the W and R datapaths and the lookup wires

Pin plan
--------

Pins are placed by query of the port names. On the west and east edges each
channel gets a stretch of the edge in proportion to its pin count, in the same
order from north to south on both edges, so that the R and W buses cross
straight through the strip and over the SRAMs. Pins lie on M4 (pitch 0.048
um) and M6 (pitch 0.064 um), at least two tracks apart, which gives 6,270
places for the 1,586 pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Channel
     - Pins
     - Stretch (um from the south core edge)
   * - west
     - ``s_axi_r*``
     - 265
     - 43.4 to 70.2
   * - west
     - ``s_axi_w*``
     - 291
     - 13.8 to 43.4
   * - west
     - ``s_axi_b*``
     - 8
     - 13.0 to 13.8
   * - west
     - ``s_axi_aw*``
     - 59
     - 7.0 to 13.0
   * - west
     - ``s_axi_ar*``
     - 59
     - 1.0 to 7.0
   * - east
     - ``m_axi_r*``
     - 265
     - 49.7 to 70.2
   * - east
     - ``m_axi_w*``
     - 291
     - 27.1 to 49.7
   * - east
     - ``m_axi_b*``
     - 8
     - 26.5 to 27.1
   * - east
     - ``m_axi_aw*``
     - 53
     - 22.4 to 26.5
   * - east
     - ``m_axi_ar*``
     - 53
     - 18.3 to 22.4
   * - east
     - ``walk_*``
     - 21
     - 16.6 to 18.3
   * - east
     - ``fill_*``
     - 120
     - 7.3 to 16.6
   * - east
     - ``sd_*``
     - 35
     - 4.6 to 7.3
   * - east
     - ``stat_*``
     - 46
     - 1.0 to 4.6
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - 12
     - within 8 um of the middle of the width, on M5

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
their M4 supply bars. Three M6 strap pairs, one in two, cross the SRAM row at
about 12, 23 and 34 um above the south core edge and join those M5 straps;
the others stop at the row. That costs about 32 of the 656 M6 tracks over the
SRAMs. The cells beside and between the SRAMs reach the M6 straps through
the M5 straps. The top joins the slice's M6 pins from its M7 straps.

The static drop may be at most 1.0% of the supply in the slice, with 3 mW
for each way SRAM. With no M6 strap over the row, the SRAMs were fed only
down their M5 straps from the row's top, and sign-off read 32.7% on VDD and
20.7% on VSS at ways 0 and 1 (run L16). The crossing pairs and the denser M5
took the flow's own estimate of the worst drop from 62% to 0.7% on VDD, and
sign-off now reads 0.50% on VDD and 0.48% on VSS, at a clock buffer beside
the row (run L17).

Clock
-----

The tree is built after placement from the LVT clock buffers of the
generated list (BUFx4 to BUFx12f, no inverters, so every net carries the clock
upright), with a BUFx12f at the root. It is priced with M5's wire values and
routed on M4 and M5. It aims at 40 ps of slew at the register clock pins and
at most 30 ps of skew at the slow corner. The RTL's clock gates take the LVT
ICG of the same drive, and their branches are balanced against the ungated
ones. Run L17 has 398 tree buffers in up to seven levels.

The four way SRAMs leave the clock net while the tree is built, because the
tree builder would give them a tree of their own, clocked ahead of the
registers. Each is then hung on the register tree beside the leaf whose
buffer stands nearest its clock pin, through a copy of that leaf buffer
driven from the same net. The SRAM's clock pin carries 25 fF, and on the leaf
itself it slowed the leaf's edges to 58.6 ps at the typical corner, against
sign-off's 60 ps (run L15). With its own buffer the worst clock pin of the
slice reads 41.1 ps at the typical corner at sign-off (run L17). The SRAMs ask 50 ps of hold at
every input, and hold repair adds the delay.

The insertion delay is the mean arrival of the clock at the register clock
pins, measured from the pin ``clk`` on the extracted routed layout. It is the
slice's insertion delay target, by which the top drives each slice's ``clk``
pin early:

.. list-table::
   :header-rows: 1

   * - Corner
     - Target (ps)
     - Planned estimate (ps)
   * - slow
     - 189
     - 230
   * - typical
     - 140
     - 160
   * - fast
     - 113
     - 115

The figures are sign-off's mean arrivals on run L17 (the flow's own
extraction reads 188, 138 and 110 ps). The skew between registers is 19 ps
and the port registers lie within 11 ps of the mean at every corner. After
the tree the constraints are read again with the database marked as having
a tree, so the port budgets count from the tree's mean arrival.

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
       uncertainty) the top takes 610 for the route around its SRAM row and
       its register's setup, and the slice keeps 298 for its port register
       and port buffer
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

Scan
----

After the floorplan every DFFHQNxN is replaced by the SDFHxN of the same
threshold voltage, by an odb script. ASAP7's scan flip-flop has only QN, so
the chains invert. After the first global placement the flip-flops are
stitched into four chains in vertical bands from west to east; each chain
runs down the west half of its band and back up its east half, so it starts
and ends near its ports on the north edge. In run L13 the four chains hold
2,126, 2,126, 2,126 and 2,125 of the 8,503 flip-flops. The slice has no
synchronizer, so no chain can end on one. ``scan_en`` is constant in the
flow's functional constraints, so a fanout limit of 24 gives it its buffer
tree for shift.
