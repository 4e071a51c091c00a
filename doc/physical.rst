Physical plan
=============

The translation slice ``mmu_slice`` is hardened once and placed four times at
the top. It is a block of 179.23 by 71.28 um with its four way SRAMs in one row
against the south edge, the cluster port on the west edge, the fabric port and
the walker, fill, shootdown and status ports on the east edge, and clock,
reset, test and scan on the north edge. Signals use M2 to M6, and the slice's
supply pins are its M6 straps. The figures below are those of the current
layout through global route (runs table, run L13), on the RTL of 6d84082 with
``PMT_DEPTH`` 6.

Technology setup
----------------

The setup reads the installed ASAP7 kit and only narrows it. The libraries
are the kit's NLDM views of the AO, OA, SIMPLE, INVBUF and SEQ cells in all
three threshold voltages.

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

The cell lists are generated into the build folder from the kit's own
Liberty files:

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

SLVT cells may make up at most 32% of the instances. The current layout holds
3.7% after synthesis and 6.8% after placement.

Sizes and margins
-----------------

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

The placement stage aims at a setup margin of 50 ps at the slow corner. That
is the slack lost from placement to global route with no margin (49 ps, run
L10). With the margin the loss fell to 22 to 23 ps (runs L11 and L13), so the
margin is now over twice the loss, above the target of 1 to 1.5 times; it is
to be set again from the routed runs. The margins of the later stages are
open.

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
     - the SRAM row, 62.3 to 117.0 um wide and up to 44.5 um high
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
   * - M6
     - horizontal straps, VDD and VSS 0.096 um apart; the slice's supply pins
     - 0.288
     - 5.4

The M5 straps run over the SRAMs and join their M4 supply bars. No M6 strap
crosses the SRAM row; the cells beside and between the SRAMs reach the M6
straps through the M5 straps. The top joins the slice's M6 pins from its M7
straps. The static drop may be at most 1.0% of the supply in the slice, with
3 mW for each way SRAM; it has not been analysed yet.

Clock
-----

The slice's clock tree is not built yet. Its insertion delay targets, from
the pin ``clk`` to the register clock pins, are set so that the top can
drive each slice early by that amount:

.. list-table::
   :header-rows: 1

   * - Corner
     - Target (ps)
   * - slow
     - 230
   * - typical
     - 160
   * - fast
     - 115

They assume a tree of four buffer levels of LVT clock cells routed on M5 over
a block of 178 by 70 um, with one clock gate level, and scale with the
corners' cell delays (fast about half of slow). They are estimates until the
slice's first clock tree is measured. The SRAM clock pins are to be hung on
the register tree, not on a tree of their own.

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

Layers and wires
----------------

The slice routes signals on M2 to M6; M1 is used inside cells only. M7 and
above are left to the top. The first per-layer values for placement and
global-route estimates are those of the platform's ``setRC.tcl``, which the
platform fitted on the aes, cva6, ibex and riscv32i designs. The fit against
extraction on this block is to be made on routed runs.

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
   * - M1
     - 70.4
     - 0 (the platform's fit gave a negative value)
   * - M2
     - 46.2
     - 0.185
   * - M3
     - 36.3
     - 0.154
   * - M4
     - 20.3
     - 0.189
   * - M5
     - 19.3
     - 0.172
   * - M6
     - 11.9
     - 0.176

Signal wires are estimated at the mean of M2 to M6 (26.8 ohm/um, 0.175
fF/um) and clock wires at M5's values. Global route takes 25% of the capacity
of every signal layer for pin access and detailed routing.
