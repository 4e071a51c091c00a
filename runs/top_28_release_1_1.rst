Top 28: release 1.1
===================

Release 1.1 carries the estimate of :doc:`top_20_short_nets` through both
levels with stage margins set again, hold repaired at the tree and route
stages, and the top's ECO held to the ends that miss. Its layouts are slice
L26 and top 28.

Estimate before the global route
--------------------------------

On run top 21 the route stage's global route read -84.8 ps, on a path from
``u_core_reset_sync`` through a reset net of ten loads (``net2650``, 76 um
tall) to ``m3_axi_rready``. The same tree-stage database read -2.8 ps on that
path when it was routed after a placement estimate: the net had 44.1 fF on the
first route and 22.1 fF on the second. The router orders the nets by their
slack, and the route stage had given it no wires to time, so every net read
equally late. The route stage and the slice's global route now read the
placement estimate first (from run top 22).

Stage margins
-------------

A loss is the WNS at SS after a stage's repair less the WNS at SS that the
next stage with a repair reads before its repair. The slice's settled after
three builds:

.. list-table:: Slice (ps)
   :header-rows: 1

   * - Run
     - Placement margin, loss
     - Tree margin, loss
     - Route stage's final WNS
   * - L24
     - 45, 35.8 (1.26)
     - 0, 3.2
     - +1.3
   * - L25
     - 45, 35.8 (1.26)
     - 4, 6.0 (0.67)
     - +3.0
   * - L26
     - 45, 35.8 (1.26)
     - 8, 6.8 (1.18)
     - +7.4

The tree and the ECO stage of the slice now keep their setup margin while
they repair hold; without that the tree's hold repair took L24's setup from
+18.2 to +1.9 ps.

The top's losses did not settle. Each margin changes the placement, the tree
and the paths that end latest, and with them the loss:

.. list-table:: Top (ps)
   :header-rows: 1

   * - Run
     - Placement margin, after, tree's reading, loss
     - Tree margin, after, global route's reading, loss
     - Final WNS, hold
     - Fit
   * - top 20
     - 80, +29.6, -7.7, 37.3
     - 6, +16.8, -66.6, 83.4
     - +3.9, +13.7
     - 95.5%
   * - top 21
     - 45, +64.7, +3.4, 61.3
     - 90, +20.8, -84.8, 105.6
     - +18.6, +6.5
     - 94.0%
   * - top 22
     - 70, +42.2, -133.7, 175.9
     - 70, -8.3, -112.0, 103.6
     - +1.7, +11.1
     - 96.6%
   * - top 23
     - 200, +21.6, -72.0, 93.6
     - 120, +3.1, -22.6, 25.7
     - +2.8, +10.6
     - 97.9%
   * - top 24
     - 80, +80.2, -5.4, 85.6
     - 90, +2.2, -86.3, 88.5
     - +7.8, +2.4
     - 93.8%
   * - top 25
     - 80, +80.2, -5.4, 85.6
     - 100, +2.2, -48.0, 50.2
     - -0.5, +0.1
     - 93.2%
   * - top 26
     - 100, +82.6, -111.2, 193.8
     - 90, -107.7, -123.1, 15.4
     - -85.0, +1.2
     - 78.3%
   * - top 27
     - 90, +61.0, +17.0, 44.0
     - 110, +6.3, -41.2, 47.5
     - +2.8, +10.8
     - 94.2%

Neither repair reaches a margin over about 80 ps at placement or 20 ps at the
tree, so a larger margin moves the layout without moving the stage's own
end. The placement's loss comes mostly from paths that the tree makes: port
budgets follow the tree's mean arrival, and a clock gate whose enable comes
from a port (``u_east2.u_r.u_data_gate``, fed by ``m2_axi_rvalid``) is clocked
early on its branch, which read -133.7 ps on top 22. The tree's loss is the
placement estimate's view of long nets against their global routes. Top 26
shows how far a tree can go wrong: its skew on purpose reached 223 ps and the
top ended at -85.0 ps.

Release 1.1 keeps top 22's margins (70 and 70 ps), the settings with the best
final hold and a fit over the target, and lists both margins as open. Top 28
is top 22 with the ECO's hold margin below, and repeats it up to the route
stage.

Hold and the ECO stage
----------------------

On release 1.0 the ECO stage found 14 ends under its hold margin of 10 ps
and added 1,914 hold buffers and resized 637 cells: at a margin of 0 or more
its hold repair also pads every end that meets hold narrowly. Hold itself is
repaired at the tree (3,499 buffers on top 22) and the route stage (2,646).
Release 1.1 sets the ECO's hold margin to -0.1 ps, so it mends only the ends
that miss.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 8658810 gave the
lines below, and the same command on a fresh clone of 401bef9 (40.9 minutes),
whose flow equals 8658810's, repeated them figure for figure:

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mmu_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS  -0.015857 ns (at least 0), m2_axi_rvalid to u_east2.u_r.u_data_gate.u_icg/ENA; 1 of 11966 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (L21, top 16)
     - Release 1.1 (L26, top 28)
   * - Slice setup at SS, hold at FF (sign-off, ps)
     - +7.5, +7.0
     - +6.5, +7.2
   * - Top setup at SS, hold at FF (sign-off, ps)
     - +20.9, +13.7
     - -15.9 (one endpoint), +8.3
   * - RC fit, slice and top (route stage's netlist)
     - 99.0%, 81.1%
     - 99.5%, 96.6%
   * - Top's own cells, final
     - 30,879
     - 29,421
   * - ECO stage: hold buffers, resized cells
     - 1,914, 637 (and 107 buffers, 122 resized for slew)
     - 0, 0 (and 96 buffers, 126 resized for slew)
   * - Top port-register skew at SS (sign-off, ps)
     - 25.5
     - 38.2
   * - Flat hold into the slices at FF (ps)
     - +22.4
     - +16.0
   * - Workload power of the top (mW)
     - 216.3
     - 216.5

The failing path starts at the port with its budget of 425 ps after the
reference register, which sign-off takes as
``u_walk_pipeline.leaf_raw[107]`` at 457.2 ps, and ends at the clock gate's
enable, whose clock arrives at 198.5 ps:

::

    0.4250    0.8822 v input external delay
    0.0054    0.8875 v m2_axi_rvalid (in)
    ...
    0.0227    1.0792 v u_east2.u_r.u_data_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
    1.1365 ^ u_east2.u_r.u_data_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
    -0.0432    1.0633   library setup time
    -0.0159   slack (VIOLATED)

The flow reads that enable at +1.8 ps. Three tries followed on the same
layout (runs top 29 to 31), none of which passed:

- an ECO setup margin of 20 ps: the repair found no move that gained, even
  with area priced low, and ended at +3.8 ps;
- 25 ps more uncertainty on the clock gates' checks from the tree on: the
  repairs could not meet it (-82.4 ps after the route stage's repair on
  global routes) and the layout ended worse;
- a BUFx2 in front of the gate's clock pin in the ECO: in a trial on the
  routed database it gave the enable +22.8 ps, but in the flow it moved the
  reference register of every port budget, and the final stage read -30.2 ps
  of setup and -12.2 ps of hold.

All three were taken out again. In release 1.0 the same enable read +65.7 ps
at sign-off, with an ICGx8DC gate, after a route repair that worked against
the pessimistic estimate of the tree. A closing run on a fresh clone of the
closing commit is in the run record "Releases 1.0 to 1.5", section Release 1.1.

The views and the project's own checks do not run in ``make signoff`` once
the top's sign-off fails. They were run alone on the fresh clone of 401bef9
and passed but for the stage margins (README, section Release 1.1).
