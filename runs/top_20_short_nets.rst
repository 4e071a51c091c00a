Top 20: short nets on the placement estimate at global route
=============================================================

The third attempt on the wire-fit target, after :doc:`top_17_clock_estimate`
(86.0%) and :doc:`top_18_weighted_fit` (87.0%, slice 90.8%). On top 17 the
global-route estimate read the capacitance of nets under 20 um 12 to 56% high,
because their global routes detour through the gcells round their pins, while
longer nets read within a few percent.

Fix
---

The estimate of the stages between the tree and detailed routing takes the
placement estimate, with the drawn wires' values, for the clock nets as before
and for every signal net whose pins span less than 20 um (half the perimeter
of their box, ``placement_estimate_span`` in ``flow/lib/setup.tcl``). The
other nets keep their global routes. The global-route values are fitted only
on the nets that the global-route estimate serves (``--placement-nets`` of
``flow/lib/rc_fit.py``), and the plain least-squares fit is back.

On top 18's routed netlist, before any build, the clock nets alone on the
placement estimate read 70.5% with the plain values, and 80.1% with nets
under 20 um added. The values of this run were fitted on top 18 (10,063 nets
of 20 um and more) and on L22 (3,807 nets); the drawn values stay those of
runs top 13 and L15.

A first build (top 19 and slice L23) also took drawn values fitted again on
those runs. Its tree came out with 460 ps of latency spread and its tree stage
read -106.3 ps, so it was stopped there, and the drawn values were put back.

Result
------

::

    flow: groute: 26525 cells, ... setup WNS -66.6 ps TNS -647 ps (slow), hold WNS 6.5 ps (fast)
    flow: groute_repair: 28258 cells, ... setup WNS -7.8 ps TNS -12 ps (slow), hold WNS 15.1 ps (fast)
    flow: route: 28258 cells, ... setup WNS -0.9 ps TNS -1 ps (slow), hold WNS 10.8 ps (fast)
    flow: eco: 29750 cells, ... setup WNS 3.9 ps TNS 0 ps (slow), hold WNS 13.7 ps (fast)
    flow: rc fit: 95.5% of 2000 endpoints within 30 ps, mean difference -1.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 17 and L21
     - Top 18 and L22
     - Top 20 and L24
   * - Top, correlation record
     - 86.0%
     - 87.0%
     - 94.8% (1,897 of 2,000)
   * - Top, final stage
     - 87.7%
     - 90.7%
     - 95.5%
   * - Slice, correlation record
     - 99.1%
     - 90.8%
     - 99.3%
   * - Top, final setup WNS at SS (ps)
     - +7.5
     - +1.9
     - +3.9
   * - Slice, final setup WNS at SS (ps)
     - +6.5
     - +21.2
     - +1.3

The top is 3 endpoints short of the target in its correlation record, which
is the target's reading (the final netlist), and meets it at the final
stage, which reads the route stage's netlist before the ECO. Of the 103
endpoints off by more than 30 ps, 76 read pessimistic. The farthest are the
output ports of slice 1's crossing port (``m1_axi_wstrb[7]`` +75 ps,
``m1_axi_awaddr[19]`` +69 ps), whose nets of about 107 um cross the SRAM row,
and input paths of 70 to 130 um such as ``u_east1.u_b.held_data[2]``
(-52 ps). Long wires in one layer extract at 0.13 to 0.24 fF/um between the
10th and 90th percentile (top 18), so one value per layer leaves about 20%
on such a wire.

The placement and tree margins of this layout were still those of release
1.0 (80 and 6 ps); the runs that set them again are in
:doc:`top_28_release_1_1`.

Not checked: top 20 and L24 had no sign-off run; hold, the fast corner and the
shift mode are not compared.
