Top 17: the clock nets on the placement estimate at global route
=================================================================

Release 1.0 (run top 16) missed the wire-fit target at the top: 81.1% of the
2,000 latest setup endpoints within 30 ps by the final stage's comparison, and
63.5% in its correlation record. This run is the first of the attempts on
that target.

Cause
-----

The clock arrivals of top 16's final netlist were read at SS three ways: on
the global routes with the fitted values, on the placement estimate with the
drawn wires' values, and on the final extraction (scratch scripts on the
release build, not kept in the repository).

.. list-table:: Clock arrival less extracted arrival over 4,210 clock pins
   :header-rows: 1

   * - Estimate
     - Mean (ps)
     - Spread (ps)
     - Range (ps)
   * - global routes
     - +54.7
     - 10.0
     - +20.5 (slice clock pins) to +80.7 (walker registers)
   * - placement
     - +13.0
     - 3.6
     - -0.2 to +19.8

The tree's global routes are 14,903 um long against 10,700 um drawn, and
7,724 um of them lie on M2 and M3 against 4,499 um drawn. The leaf nets are
routed on the signal layers, since the clock layers (M4 and M5) hold only for
clock nets that reach no register, and their global routes detour through the
0.57 um gcells round the flip-flops. A two-pin net of 1.9 um drawn, for
example, was routed 3.4 um up on M3 and back. The extra load raises the slew
of every stage of the tree, so the error grows with depth. On the release
netlist the endpoints farthest off were the ports and slice pins, whose slack
turns on the reference register's arrival.

Fix
---

The stages between the tree and detailed routing, and the correlation
scripts, take the clock nets' parasitics from the placement estimate with the
drawn wires' values, and the signal nets' from their global routes
(``estimate_global_routes`` in ``flow/lib/setup.tcl``).

The same release netlist then reads 95.2% within 30 ps in the correlation
record (1,904 of 2,000), against 63.5%. With the clock nets on their
extracted wires it reads 95.8%, so the tree's estimate was nearly the whole
error on that netlist.

Result of the new layout
------------------------

Top 17 is the top built with this estimate on the unchanged slice L21.

::

    flow: groute: 26115 cells, ... setup WNS -79.0 ps TNS -942 ps (slow), hold WNS 3.4 ps (fast)
    flow: groute_repair: 28737 cells, ... setup WNS -5.3 ps TNS -6 ps (slow), hold WNS 12.7 ps (fast)
    flow: route: 28737 cells, ... setup WNS -1.9 ps TNS -5 ps (slow), hold WNS 10.4 ps (fast)
    flow: eco: 29567 cells, ... setup WNS 7.5 ps TNS 0 ps (slow), hold WNS 13.6 ps (fast)
    flow: rc fit: 87.7% of 2000 endpoints within 30 ps, mean difference -11.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 16 (release 1.0)
     - Top 17
   * - Within 30 ps, correlation record
     - 63.5%
     - 86.0% (platform values 90.6%)
   * - Within 30 ps, final stage
     - 81.1%
     - 87.7%
   * - Global route before its repair (ps)
     - -88.7
     - -79.0
   * - Hold buffers of the route stage
     - 2,662
     - 2,602
   * - Ends under the ECO's hold margin (10 ps)
     - 14
     - 0
   * - Cells added by the ECO stage
     - 2,021
     - 830
   * - Final setup WNS at SS (ps)
     - +20.0
     - +7.5

Both ECO stages added far more hold buffers than they found ends under their
margin (1,914 for 14 ends, and 722 for none), because at a margin of 0 or
more the hold repair also pads every end that meets hold narrowly. Release
1.1 sets the ECO's hold margin just under 0 (:doc:`top_28_release_1_1`).

The new layout misses the target. Its latest endpoints are weak paths that
the lighter route repair left, such as ``u_table_access.result_data[13]``,
where an AO221x1 cell drives 14.7 fF on the estimate and 11.7 fF extracted
(slew 230 against 183 ps) and the path reads 76 ps pessimistic. Over all
signal nets of top 17, the global-route estimate of a net's capacitance runs
high by length of net:

.. list-table::
   :header-rows: 1

   * - Drawn length
     - Nets
     - Global route over drawn length
     - Estimated over extracted capacitance
   * - under 5 um
     - 17,054
     - 1.64
     - 1.56
   * - 5 to 10 um
     - 2,107
     - 1.37
     - 1.23
   * - 10 to 20 um
     - 2,339
     - 1.26
     - 1.12
   * - 20 to 40 um
     - 2,775
     - 1.16
     - 1.00
   * - 40 um and more
     - 7,371
     - 1.05 to 1.10
     - 0.96 to 1.11

A fresh global route of top 17's netlist with the capacity cut on M2 and M3
lowered from 0.25 to 0.1 and to 0 read 83.4% and 82.4%, against 83.8% at
0.25, so the detours do not come from that cut. The next attempts are in
:doc:`top_18_weighted_fit` and :doc:`top_20_short_nets`.

Not checked: hold, the fast corner and the shift mode are not compared, and
top 17 had no sign-off run.
