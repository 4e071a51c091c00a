Boundary views of the slice
===========================

The record of top run 11 (:doc:`top_08_ready_outputs`) put most of the gap
between the top's own sign-off and flat timing on ``m0_axi_rready`` on the
slice's timing view, whose clock-to-output arc was taken to be about 50 ps
short. On the same layout (sign-off run 4 of both levels) the four readings
of that path at SS are:

.. list-table::
   :header-rows: 1

   * - Reading
     - Slack (ps)
   * - sign-off of the top, on the slice's views
     - +57.8
   * - the router's timer, the same views and SDC
     - +13.5
   * - the router's timer, flat netlists, the constraints as the views run read them
     - +10.0
   * - flat timing, its own constraints
     - -4.8

Cause
-----

The arc itself is not short. From ``u_slice0/clk`` to
``u_slice0/m_axi_rready`` both timers read 410.8 ps on the view. On the
current layout, with both read on the router's extraction, the arrival at
that slice pin is 603.6 ps through the view and 603.0 ps through the netlist
at SS, and within 1 ps at FF too. The gap has three parts, none of which is
the arc.

The usual traps of a timing view were checked on the slice's slow view and
ruled out. Each corner is written in a session of its own, the views' SDC
has no driving cell, the arcs are tables over the output load (0.14 to
92 fF) rather than figures at the SDC's 5 fF, and the clock is propagated,
so each clock-to-output arc holds the slice's own insertion delay (about
185 ps at SS), to which both readings add the top's branch to the slice's
``clk`` pin.

1. Sign-off against the router's timer, 44.3 ps. The output budget of
   ``m0_axi_rready`` counts from a reference register near the mean clock
   arrival (``-reference_pin``). Sign-off takes that register's late
   arrival for the required time and credits no reconvergence, while the
   router's timer takes its early arrival and credits the common path::

       sign-off   u_walk_pipeline.a_slot[1]$_DFF_P_/CLK   1336.66   clock reconvergence pessimism   0.00   slack 57.90
       router     u_status.fault_addr[12]$_DFF_P_/CLK     1280.65   clock reconvergence pessimism  11.83   slack 13.54

   The two versions of the arrival helper also pick different registers.
   This is how each timer reads the constraints, and it holds for every port
   budget of the top, with or without views.
2. The views' extraction against sign-off's, 3.5 ps here and up to 7.5 ps at
   other slice pins of the current layout. The views were timed on the router's own extraction,
   which finds no via resistance in the technology LEF or the rule file,
   while flat timing and sign-off read the open extractor's SPEF with the
   platform's via values.
3. The flat check's reference, 14.8 ps. Flat timing takes the mean arrival
   over every register of the MMU, the slices' included, and their early
   trees put it ahead of the top's own mean.

Fix
---

Only part 2 lies in the views. ``make views`` now extracts each level's final
DEF with the open extractor, the kit's rule file and the platform's via
values, and writes the Liberty of every corner on that SPEF
(``flow/lib/extract.tcl``, ``flow/lib/views.tcl``). It also writes the SDC of
both modes with their reference registers named. ``make check-flat`` at the
final stage now times the top on the slices' views, then both netlists under
the constraints as that run read them, and fails where a boundary group's
worst slack differs by more than 5 ps (setup into and out of the slices at
SS, hold at FF). Part 1 and part 3 are left as they are, and both are named
in the integration notes and the top's physical plan.

On sign-off run 4's layout the new check fails the views written the old way
and passes the new ones:

.. list-table::
   :header-rows: 1

   * - Group
     - Flat (ps)
     - Views on the router's extraction (ps)
     - Views on sign-off's extraction (ps)
   * - setup into the slices, SS
     - +8.0
     - +6.9
     - +8.3
   * - setup out of the slices, SS
     - +10.0
     - +13.5
     - +9.8
   * - hold into the slices, FF
     - +10.6
     - +17.0 (FAIL, 6.4 apart)
     - +10.3
   * - hold out of the slices, FF
     - +47.4
     - +44.7
     - +47.3

On the current layouts, with the top built again on the new slice views,
the arrivals at the ready outputs of the slices in the top compare as
follows (latest arrival at SS, earliest at FF, the worst difference over
the four slices):

.. list-table::
   :header-rows: 1

   * - Slice pin
     - Flat SS (ps)
     - Before, SS
     - After, SS
     - Flat FF (ps)
     - Before, FF
     - After, FF
   * - ``m_axi_rready``
     - 607.3
     - -2.4
     - +1.2
     - 304.1
     - -4.0
     - +0.7
   * - ``m_axi_bready``
     - 570.6
     - -4.5
     - +1.3
     - 282.9
     - -1.0
     - +0.5
   * - ``s_axi_arready``
     - 711.4
     - -6.3
     - +1.2
     - 312.9
     - -4.4
     - +0.4
   * - ``s_axi_awready``
     - 671.0
     - +3.3
     - +1.3
     - 333.2
     - -2.4
     - +0.4
   * - ``s_axi_wready``
     - 688.7
     - -7.5
     - +1.3
     - 298.7
     - -3.3
     - +0.4

The flat columns are ``u_slice0``'s. On that top the check's four groups lie
0.2 to 0.6 ps apart (2.2 to 2.9 ps with the old views), and flat timing
reads setup +10.6 ps into and +22.3 ps out of the slices at SS, and hold
+19.7 ps into and +42.1 ps out of them at FF.

Hold buffers at the ready outputs
---------------------------------

The route stage took off any hold buffer that repair put on a ready output,
on the reason that the views read those arcs short. On the new slice views
its hold repair put none there (least hold at the ready outputs 32.5 ps on
the global routes), and the top built with and without the removal gave the
same routed database. The removal was taken out of ``flow/mmu_top/route.tcl``.
The ECO stage still holds the ready nets out of its repair.

Builds and commands
-------------------

All in ``build/h_views``, copied from the shared build of both levels at
a8f020b and run on the scripts of 22d848a to 6fcf04e, three threads:
``make views``, ``make final-top`` with and without the removal, and
``make check-flat CHECK_STAGE=final`` with ``build/h_views/signoff`` standing
for a sign-off run (the flow's netlists and the open extractor's SPEF of both
levels). Sign-off run 4's layout was read from ``build/signoff``, with views
written again from its slice DEF.

The figures of the current layouts are provisional. The floorplans of both
levels are being redrawn, and no whole sign-off run was made on these
builds. The typical views, the shift mode and the top's own views were not
compared with flat timing. The sign-off timer's reading of the reference
register was seen on one path and on its report, not tested further.
