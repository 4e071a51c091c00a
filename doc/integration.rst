Integration notes
=================

``mmu_top`` is delivered as one hard block with the four slices placed
inside it. These notes give what the SoC team needs to place, clock, reset,
supply and test it. Ports and registers are specified in the Interface
document, and the behaviour behind them in the specification.

The figures are those of release 1.5, layouts L48 of the slice (the same
layout as release 1.4) and top 76 of the top, built by ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of commit 98e5663, whose sign-off
passed both levels and which then ran the project's own checks (flat timing,
scan shift, reset, targets) on its netlists, extraction and reports. The
stage margins check of the same run failed on six settings, four of the
slice and two of the top (placement and global route), which changes no
figure of the signed-off layout given here. Two checks were corrected after
that run and read its build again: flat timing (commit 550ff88) and the
targets check's RC fit (commit 8d032fe), which now reads the estimate that
the level's flow makes. On the route stage's netlist, with the estimates on
the extraction rules, the top's fit then reads 97.8% of the 2,000 latest
endpoints within 30 ps, against 95%. Release 1.4's records had read 88.7%,
because they read the constraints before the extracted wires. Read in
sign-off's order, release 1.4's route netlist gives 94.8%. Where a figure
comes from another run, that run is named.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die, ``mmu_top``
     - 336.10 by 264.60 um (88,931 um2), lower-left corner at (0, 0), LEF
       ``SIZE`` and ``FOREIGN mmu_top 0 0``, no ``ORIGIN`` offset
   * - core
     - inset 1.08 um on every side
   * - signal layers
     - M1 to M7; block pins on M4 to M7
   * - supply layers
     - M8 and M9, supply only; the supply pins are the M9 straps
   * - obstruction
     - the whole outline on M1 to M9, so nothing of the SoC routes over it
   * - orientation
     - built as R0 (N); the pin plan below assumes it

The die was measured on the final DEF of layout top 74. Layout top 76 keeps
the same outline, and it is the one that sign-off's size and goals checks
read.

Pin plan
--------

The spans are measured on the final DEF of layout top 74, in um from the
die's lower edge for the west and east edges and from its west edge for the
north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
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
     - ``clk_div_phase``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``,
       ``rst_ctl_n``
     - 6
     - M5, ``rst_n`` and ``scan_en`` on M7
     - 207.6 to 216.4 (``clk`` at 216.3)
   * - north
     - ``ctl_axi_*``, ``ctl_irq``
     - 107
     - M5 66, M7 41
     - 217.2 to 331.8

No pin stands on the south edge. The cluster ports are in cluster order from
north to south, each at the height of the slice that serves it. The fabric
ports are in the same order. Ports 1 and 2 stand opposite their slices, across
the table SRAM row, each spread over 56.7 um, while port 0 is packed down from
the north corner and port 3 up from the south corner. Within a fabric port
the channels run R, W, B, AW, AR from north to south. The scan, clock, reset
and test pins are interleaved in the 10 um of the north edge between the
slice column and the SRAM row.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``, the LPDDR5-8533 command clock
     - 938 ps (1,066 MHz)
     - 10 ns (100 MHz)
   * - ``ctl_clk``
     - the clock gate in ``u_ctl_clock_gate``, made from ``clk`` and
       ``clk_div_phase``
     - 1,876 ps (533 MHz)
     - not created, the gate is held open

The SoC's AXI4-Lite clock must be a synchronous divide-by-two of the source
of ``clk``. ``clk_div_phase`` must be high in each ``clk`` cycle that ends
with a rising edge of that clock, and it comes from the SoC divider's
register on ``clk`` with an input budget of 469 ps. The MMU registers it
twice and opens its clock gate with it, so ``ctl_clk`` passes every second
``clk`` pulse and rises with the SoC's AXI4-Lite clock. The control master
and the MMU therefore share one phase, and paths between ``clk`` and
``ctl_clk`` are timed in one ``clk`` cycle without a synchronizer. If
``clk_div_phase`` stops toggling, ``ctl_clk`` stops. Behind its two
registers ``ctl_clk`` rises once more after the SoC clock's last edge and
misses the SoC clock's first edge after a restart, so a control transfer
offered or answered across a stop is seen by one side only. The SoC may stop
its AXI4-Lite clock only while no control transfer is offered and no B or R
waits, and never during a reset. Core events during a stop set
``IRQ_STATUS`` when ``ctl_clk`` runs again.

The flow's stages load the three corners together and sign-off loads one at
a time. With several corners loaded, a timer can give a generated clock
another corner's latency up to its gate, and the flow would then repair hold
misses that sign-off does not see, or miss some that it does. ``make
corner-probe`` reads the hold at FF into and out of ``ctl_clk`` on the top's
final database both ways. On layout top 56 (rebuilt as run top 58), both
readings were +18.02 ps into ``ctl_clk`` and +37.47 ps out of it. On layout
top 76 (release 1.5, the recording build) the probe reads +1.48 ps into
``ctl_clk`` with three corners loaded and +0.74 ps with the fast corner
alone, both at ``u_control.write_data[3]`` from ``ctl_axi_wdata[3]``, and
+4.88 ps out of it both ways. The corners therefore mix by 0.74 ps on this
input path, and the flow's reading is the more optimistic one; both stay
above 0. Up to release 1.5 the probe read the constraints before the
wires, and on layout top 76 that put the same endpoint at -2.96 ps with the
fast corner alone. The probe was not run on release 1.4 (layout top 74).

Port budgets count from the mean clock arrival at the MMU's own registers,
so the SoC should treat the block as a clock sink with that insertion delay.
The arrivals below are the flow's extraction of layout top 76
(``final/clock_tree.txt`` of the recording build, the extraction that
sign-off runs), measured from the ``clk`` pin. The slice's own insertion delay on
layout L48 is 245.7 ps at SS, 157.2 ps at FF and 189.0 ps at TT.

.. list-table::
   :header-rows: 1

   * - Pin
     - SS (ps)
     - FF (ps)
     - TT (ps)
   * - the top's registers, mean
     - 371.0
     - 232.5
     - 282.2
   * - slice ``clk`` pins, driven early by the slices' own insertion delay
     - 124.4 to 137.5
     - 82.6 to 97.1
     - 98.0 to 111.5
   * - table SRAM clock pins
     - 386.4 to 410.1
     - 244.0 to 253.4
     - 295.6 to 310.0

Sign-off of layout top 76 puts the mean arrival of the port registers at
370.8 ps at SS, 232.5 ps at FF and 282.1 ps at TT, those registers within
19.0 ps of that mean at SS against a limit of 46.9 ps (20.1 ps at FF), and
the worst clock slew at 39.0 ps at TT against 60 ps. On release 1.4 (layout
top 74) these were 388.9, 240.6 and 294.2 ps, 27.6 ps and 37.4 ps, on
release 1.3 387.2, 243.9 and 295.8 ps, 24.6 ps and 48.5 ps, on release 1.2
407.8, 252.0 and 308.2 ps, 27.9 ps and 40.2 ps, and on release 1.1 427.2,
255.0 and 317.5 ps, 38.2 ps and 26.0 ps. The project's own flat check, which
takes every port register of the design, the slices' included, puts them
within 24.3 ps of their mean at SS on layout top 76, and those of
``ctl_clk`` within 4.5 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
     - Ready after release
   * - ``rst_n``
     - 8 cycles of ``clk``
     - the core and the control domain
     - slices after their way clear (256 cycles, ``STATUS[1]``), tables
       after their clear (2,048 cycles, ``STATUS[0]``)
   * - ``rst_ctl_n``
     - 4 cycles of ``ctl_clk`` (8 of ``clk``)
     - the control domain only
     - at once

Both resets are active low and may be asserted and released asynchronously and
in any order. Each enters a two-register synchronizer on its own domain's
clock, and the control domain's synchronizer takes ``rst_ctl_n & rst_n`` on
``ctl_clk``, so ``clk`` and ``clk_div_phase`` must both run during ``rst_n``
and during ``rst_ctl_n``. A core reset while ``ctl_clk`` is stopped does not
reach the control domain, whose registers and held table command then outlast
it. The minimum lengths cover the two synchronizer edges and two further edges
with the reset acting. While a domain is in reset, every ready and valid
output of its ports is 0, so no port takes a transfer. Each reset drops the
transfers in progress at the ports of its domain, so the clusters' and the
fabric's ports must be reset with ``rst_n``, and the control master with
``rst_n`` and ``rst_ctl_n``, or be idle while the reset acts (what each reset
drops is listed in the Interface document, Resets). A control reset alone
leaves translation, walks, a running shootdown, the counters and the fault log
untouched. The reset ports need no timing from the SoC beyond their length,
since the block bounds the path to its synchronizers to one ``clk`` cycle
itself.

Port budgets
------------

Every input is timed as driven by a BUFx2_ASAP7_75t_R and every output
against a load of 5 fF. Budgets are the time that the SoC takes outside the
block, from the mean register clock arrival above, and every minimum delay is
0.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``s*_axi_*`` (west)
     - ``clk``
     - 375
     - 375
   * - ``m*_axi_*`` (east)
     - ``clk``
     - 425
     - 425
   * - ``ctl_axi_*``, ``ctl_irq`` (north)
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
     - asynchronous, no hold check
     -

.. list-table:: Scan shift mode (``shift``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - every data port
     - ``clk``, 10 ns
     - 2,000
     - 2,000
   * - ``rst_n``, ``rst_ctl_n``
     - none
     - held inactive by the tester
     -

The sign-off run of layout top 76 met these budgets at every corner in both
modes, with +14.2 ps of setup at SS and +0.5 ps of hold at FF over all paths
(+17.7 and +1.1 ps on release 1.4, +7.4 and +3.9 ps on release 1.3, +9.6 and
+3.5 ps on release 1.2). The worst hold is in the shift mode. The functional
mode has +1.4 ps of hold at FF, and the shift mode +458.2 ps of setup at SS.
The enable of the clock gate ``u_east2.u_r.u_data_gate`` from
``m2_axi_rvalid`` missed by 15.9 ps on release 1.1 and was the nearest of
the port-fed enables on release 1.2, at +20.6 ps. Its registers are now kept
south of the SRAM row, and on layout top 76 the enable has +120.9 ps
(+142.9 ps on release 1.4, +122.3 ps on release 1.3). The nearest port-fed
enables are those of ``u_east1.u_w.u_data_gate`` and
``u_east2.u_w.u_data_gate``, from ``m1_axi_wready`` and ``m2_axi_wready``, at
+18.3 ps and +27.4 ps (the flow's extraction of layout top 76,
``final/clock_gates.txt`` of the recording build), against +31.2 and
+30.7 ps on release 1.4 and +55.5 ps each on release 1.3. On layout top 76 the largest branch
below a port-fed gate is 100.2 ps (``u_east2.u_w``), then 97.8 ps
(``u_east3.u_r``), within the 140 ps that the top's physical plan allows.
The project's flat timing of
the recording run's netlists, which reads through the slices' netlists with
their own parasitics, gave +10.2 ps of setup into the slices and +6.7 ps out
of them at SS, and +11.4 ps of hold into them and +34.5 ps out of them at FF.

Supply
------

The supply pins are the M9 straps of the block, vertical, 1.6 um wide and
from y = 1.071 to 263.529 um: 31 VDD straps centred at x = 10.48 to 334.48 um
and 31 VSS straps centred at x = 5.08 to 329.08 um, each net at a pitch of
10.8 um and the two nets 5.4 um apart (final DEF of layout top 74). M8 carries
a mesh of the same pitch across. The SoC must feed both nets on M9 at every
strap or on a grid no coarser than the one that the drop analysis assumed.

.. list-table:: Static drop, with the feed points assumed
   :header-rows: 1

   * - Analysis
     - Feed
     - Drop, VDD and VSS
   * - sign-off of both levels, layouts L48 and top 76, fresh clone of
       98e5663
     - every M9 strap of the top and every M6 pin shape of the slice, along
       its whole length
     - top 1.17% and 1.86%, slice 0.89% and 0.71%
   * - the flow's own (``make power-top``), layout top 76
     - 48 points a net, at every fourth crossing of the M8 and M9 straps of
       that net, a grid of 43.2 um that stands for a bump array of that
       pitch
     - 1.47% and 1.76% (top)

The specification allows 3% of the supply per rail. The levels' drops add,
so the limit is shared: 1.0% for a slice and 2.0% for the top. With the
sign-off figures above the two levels together drop 2.06% on VDD and 2.57%
on VSS (the project's targets check), against 2.02% and 2.57% on release
1.4, 1.59% and 2.46% on release 1.3 and 2.03% and 2.54% on release 1.2. The
top's VSS drop lies 0.14 points under its 2.0% share and the slice's VDD
drop 0.11 points under its 1.0%. The top's worst VSS point at sign-off is
the node near the middle of ``u_slice3`` at which the check draws the
slice's whole current. Both analyses run at the typical corner (0.70 V) and
take each 256x34 SRAM at 3 mW and each 2048x39 SRAM at 8 mW, the
specification's figures, since the kit gives no power for them.

Scan
----

The block has 20 inverting scan chains on ``clk``, since ASAP7's scan
flip-flop has only a QN output. Chain N runs from ``scan_in[N]`` to
``scan_out[N]``.

.. list-table:: Chains of layouts L48 and top 76
   :header-rows: 1

   * - Chains
     - Through
     - Flip-flops per chain
   * - 0 to 3
     - ``u_slice0``
     - 2,126, 2,126, 2,126, 2,125
   * - 4 to 7, 8 to 11, 12 to 15
     - ``u_slice1``, ``u_slice2``, ``u_slice3``
     - as chains 0 to 3
   * - 16 to 19
     - the top's own logic
     - 1,036, 1,036, 1,036, 1,033

In shift mode ``test_mode`` and ``scan_en`` are 1, ``clk`` runs at up to
100 MHz, every clock gate is open (``ctl_clk`` is then ``clk`` itself), both
reset synchronizers are bypassed and the resets are held inactive. The four
synchronizer registers and the two divider phase registers are the only
flip-flops off the chains. The longest chain takes 2,126 shift cycles. In
``func`` both ``test_mode`` and ``scan_en`` must be held at 0. The project's
scan shift simulation passed through the slice's 4 chains (8,503
flip-flops) and all 20 chains of the block (38,153 flip-flops) on the final
netlists of the sign-off run of 98e5663.

Power
-----

.. list-table:: Power at TT on the bench's sustained workload
   :header-rows: 1

   * - Level
     - Power (mW)
     - Run
   * - ``mmu_slice``, one instance
     - 37.3
     - sign-off of run L48 from the fresh clone of 98e5663
   * - ``mmu_top``, the four slices and the table SRAMs included
     - 215.4
     - sign-off of run top 76 from the same clone

Sign-off simulates the bench's workload run (``+test=workload``) on the final
netlist with its extracted parasitics, at the signed-off period, and counts
each slice in the top at its own run's power. The workload keeps every slice
hitting at 32 bytes per cycle in each direction and then has slice 0 hit
while slices 1 to 3 miss. Both figures are estimates, since the SRAMs are
counted at the specification's fixed figures and their timing views are
typical only.

Software sequence
-----------------

1. After reset, poll ``STATUS`` until the tables and slices are ready.
2. For each sandbox, write its directory entries and the leaf entries of its
   pages through ``TABLE_INDEX``, ``TABLE_WDATA`` and ``TABLE_CMD``. Sandboxes
   that share a leaf table get different directory offsets.
3. To free or change a mapping, write the new table entries, then run a
   shootdown over the changed pages and wait until it has completed (pending
   and busy 0 and the toggles equal) before the old frame is reused.
4. Error counters, the first-fault log and ``ctl_irq`` report faults and
   corrected errors.

AXI4 ports
----------

Each cluster port carries the program ID on ``aruser`` and ``awuser``. The
slice keeps at most 32 transactions outstanding per ID and direction and
stalls the address channel beyond that. A burst must not cross a 4 KiB
boundary, as AXI4 requires, so it never crosses a page. W beats may come
before their AW. Write responses and read data keep AXI order per ID. The
fabric may answer different IDs in any order and must keep order per ID. It
may interleave the read data of different IDs, as AXI4 allows, and a cluster
then sees the same interleaving (Interface document, Ordering).

The cache, prot, QoS, region and lock signals of AXI4 are not carried.
Fabric ports that need them tie them to their defaults outside the MMU.

Release 1.6
-----------

Release 1.6 adds the read-only register ``FAULT_COUNT`` at control offset
0x03C, the number of requests that the slices answer with a fault, as an ECO
on the routed top of release 1.5. No port, timing budget or other register
changes, and the slice is the same. The register, its clear and the rules
where requests meet are in the document "Functional ECO: the FAULT_COUNT
register", section Specification change. The ECO's top has these changes for
integration:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 (top 76)
     - Release 1.6 (ECO build eco 4)
   * - the top's chains 16 to 19
     - 1,036, 1,036, 1,036, 1,033
     - 1,045, 1,045, 1,045, 1,043
   * - power at TT, the slices and SRAMs included
     - 215.36 mW
     - 215.37 mW
   * - hand-off views
     - ``build/flow/mmu_top/views/`` (``make views``)
     - ``build/eco/fault_count/views/`` (``make eco-views``)

The longest chain is still a slice's 2,126 flip-flops. The shift and
function modes, the pins and the outline are those of release 1.5.

Release 1.7
-----------

Release 1.7 puts spare cells into both levels for metal-only changes after
tape-out ("Spare cells for metal-only changes"), closes both levels again
with them, and rebuilds the FAULT_COUNT ECO on the new top. The ports, the
outlines, the modes and the timing budgets are those of release 1.6. Each
level's views hold a spare-cell list, ``LEVEL_spares.txt``, with every spare
cell's instance, cell, location, orientation, placement status and tie net.
The ECO takes no spare cell, so all of them stay free.

Metal-only changes
------------------

A change after the base layers are made takes cells from the spare-cell list
of the level that it changes and connects them in metal alone:

- Pick, for each new gate, the nearest group that still holds its cell, from
  the list. The groups are sorted by number, and every group holds the same
  eighteen cells, so a change that needs more than one group's cells takes a
  second group nearby.
- Connect the cell's inputs and output to the changed nets, and tie every
  input that the change leaves unused to its non-controlling value from the
  group's ``low0`` (0) or ``low1`` (1) tie net; ``low1`` is the TIEHI's net.
- A taken flip-flop gets its D from a NAND2 of the new term and the domain's
  synchronized reset, its CLK from a leaf net of the clock and clock gate of
  the register that it aligns with, and keeps SE and SI tied low, so it
  stays off the chains.
- Destroy and route again every net whose pins changed, the tie nets that
  gave a pin included. Spare cells and tie nets are dont_touch in the
  database: the change's script lifts that on the cells and nets that it
  takes.
- Record which group gave which cell.

Sign-off's ``[frozen]`` table then keeps ``base_layers`` against the signed-off
layout: the same cells in the same places, fill included, so that only the
metal and via layers may differ. ``ports``, ``pins``, ``pin_order`` and
``outline`` can be kept too. ``logic`` and ``netlist`` cannot, since the
change alters the netlist. A change on the slice also changes the slice's
GDS, netlist and views, so the top's layout is checked again with the new
slice views and its own ``[frozen]`` table.

Release 1.8
-----------

Release 1.8 is the first metal-only change, on the FAULT_COUNT top of release
1.7 ("Metal-only change: SLVERR at unmapped control offsets"). The slice,
the base top and the FAULT_COUNT top are those of release 1.7, with the same
final DEFs. The metal revision, ``mmu_top-unmapped_slverr``, differs from
the FAULT_COUNT top only at the control port:

- ``ID`` reads 0x4B4D0002 (the FAULT_COUNT top's reads 0x4B4D0001), which
  is how software tells the revisions apart;
- an access at an unmapped offset (0x04C and every offset above 0x058)
  answers SLVERR on ``ctl_axi_bresp`` or ``ctl_axi_rresp``; a read returns
  0 and a write changes nothing, as before. Every register answers OKAY.

The ports, the outline, the pins, the modes and the timing budgets are
unchanged, and the abstract and timing views of the metal revision hold the
same pins and arcs. Its views are in ``build/eco/unmapped_slverr/views/``
(``make eco-views ECO=unmapped_slverr``) and its GDS is
``build/eco/unmapped_slverr/final/final.gds``.

Taken cells
~~~~~~~~~~~

The change takes 33 spare cells of three groups of the top's control region.
The spare-cell list of the metal revision (``mmu_top_spares.txt``) marks
them in its ``taken`` column with the function that took them:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Function
     - Group
     - Cells taken
   * - read
     - 16
     - ``flop``, ``inv0``, ``nand0``, ``nand1``, ``nor0``, ``nor1``,
       ``and0``, ``or0``, ``aoi21``, ``oai21``
   * - write
     - 15
     - ``flop``, ``inv0`` to ``inv2``, ``nand0``, ``nand1``, ``nor0``,
       ``nor1``, ``and0``, ``or0``, ``aoi21``, ``oai21``, ``ao22``
   * - identifier
     - 17
     - ``inv0`` to ``inv2``, ``nand0``, ``nand1``, ``nor0``, ``nor1``,
       ``and0``, ``aoi21``, ``ao22``

The other cells of the three groups, and the other 32 groups, stay spares on
their ties.

Mask layers
~~~~~~~~~~~

``make eco-mask-layers ECO=unmapped_slverr`` reads both GDS files
(``flow/eco/gds_layers.py``). Every cell placement (442,462, fill
included) and every cell's own layout are the same in both, so the base
layers do not change. The top's own shapes and vias differ on 13 layers: M1
to M7 and V1 to V6. A second mask set for this revision needs those 13 masks;
M8, M9, V7, V8 and the base layers are reused. Each net whose pins changed is
routed again whole, and the old wires of the tapped nets (the address
registers' outputs, the control reset, the write strobe and two clock
leaves) ran up to M7, so their removal alone touches the upper layers. A
build whose changed nets were routed on M2 to M4 (build us 3) changed the same
13 layers for that reason (see the change's run record).

Hand-off views
--------------

``make views`` builds both levels to GDS and writes the views of each level
into ``build/flow/LEVEL/views/``, the slice's first, since the top is built
on them. ``mmu_top`` is the block to integrate, and the slice's views serve
to read the top's netlist in full. ``make check-views-lef`` holds each
level's LEF to its final DEF (outline, and every pin's direction, layers and
shapes). In the sign-off run from the clean clone of fafd890 it passed for the
slice (1,588 of 1,588 pins, with the supply pins) and failed for the top,
whose views that run did not build. From commit 35831cf on, ``make signoff``
builds the hand-off views before its own checks. In the recording runs of
15be09b and 9bb1894 it passed for both levels, with 1,588 of 1,588 pins of
the slice and 5,563 of 5,563 of the top, and it passed again in that of
98e5663.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Leaves out
   * - layout
     - ``build/flow/LEVEL/final/final.gds``
     - the SRAMs' layouts: the kit has none, so their cells (four in each
       slice, five in the top) are empty and must be filled from the SRAMs'
       own GDS at chip assembly
   * - abstract
     - ``LEVEL.lef``
     - everything but the outline, the pins and an obstruction of every
       layer in use over the whole outline
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - paths that neither start nor end at a port, and the shift mode; the
       arcs are those of the functional mode, one corner a file, each written
       in a session of its own without a driving cell on the clock
   * - netlist
     - ``LEVEL.v``
     - the SRAMs' insides, since they are instances of the kit's macros;
       ``mmu_top.v`` instantiates ``mmu_slice``, whose netlist is
       ``mmu_slice.v``
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the wires of the other level: the top's files hold its own wires only.
       ASAP7 has one rule set, so the three files are one extraction
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - nothing; each is the mode's SDC as read on the routed layout's
       extracted wires
   * - spare cells
     - ``LEVEL_spares.txt``
     - nothing; every spare cell of the level with its cell, location,
       orientation, status and tie net (from release 1.7)

The SRAMs have typical timing views only, so every arc that passes one is an
estimate at the slow and fast corners. The timing views and SPEF files come
from the same extraction as sign-off's timing (the open extractor, the kit's
rule file and the platform's via values). Read on the same constraints, the
top's boundary on the slices' views and flat timing through their netlists
differ by at most 0.4 ps on the worst path of setup into and out of the
slices at SS and of hold into them at FF. Setup into the slices reads
+14.0 ps on both, setup out of them +5.8 ps on the views and +6.2 ps flat,
and hold into them +3.5 ps on both (``make check-flat`` on the netlists and
extraction of the sign-off run of 98e5663, with the fix of commit 550ff88,
which no longer counts a slice's clock pin as a crossing into the slice).
Release 1.4 differed by at most 0.5 ps, release 1.3 by at most 0.6 ps,
release 1.2 by at most 1.3 ps and release 1.1 by at most 0.5 ps.
``make check-flat`` fails where they differ by more than 5 ps.
A view written with several corners loaded can carry the slow corner's
clock-to-output arcs in its fast file, which would hide hold misses at the
top. The views of layout L48 give ``m_axi_arvalid`` a clock-to-output of
208.4 ps at FF, 257.8 ps at TT and 343.7 ps at SS (the first value of each
file's table for that arc), so each file holds its own corner's delays.

Every port budget in the SDC counts from a reference register of the block
(``-reference_pin``), named in the written files. From release 1.5 the files
are written with the extracted wires read before the constraints, so they
name the register that sign-off finds. In the old order release 1.4's slice
named ``u_plru.tree[100][0]``, where the new one names
``u_responses.write_last_local``. The timing views did not change. Timers
differ in which arrival of that register they take. On ``m0_axi_rready`` of
sign-off run 4, sign-off's timer took the late arrival without reconvergence
credit and read 44.3 ps more setup slack than the router's timer, which
takes the early arrival and credits the common clock path. Chip-level timing
of the output budgets should use a timer that takes the early arrival, or
keep that difference as margin.
