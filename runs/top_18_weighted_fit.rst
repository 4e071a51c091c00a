Top 18: a fit weighted by each net's capacitance
=================================================

The second attempt on the wire-fit target. Top 17 (:doc:`top_17_clock_estimate`)
read 86.0% within 30 ps, and its latest paths ran through short nets whose
global routes read their capacitance high. The plain least-squares fit is set
by the few longest nets, whose absolute errors are largest.

Fix
---

The fit weighted each net's error by the inverse of its extracted
capacitance, as for errors whose variance grows with the wire. On top 17's
routed netlist three weightings were compared before any build:

.. list-table::
   :header-rows: 1

   * - Weighting of the capacitance fit
     - Within 30 ps on top 17's netlist
     - Mean difference (ps)
   * - none (the fit in use)
     - 86.2%
     - -12.3
   * - 1/C, each net by its relative error
     - 79.3%
     - +16.0
   * - 1/sqrt(C), variance proportional to C
     - 97.8%
     - -5.7

The 1/sqrt(C) weighting was refitted on top 17 at the top and on L21 at the
slice. The slice's placement margin was raised from 35 to 45 ps and its tree
margin set to 6 ps (slice L22), and the slice's tree and ECO stages now keep
their setup margin while they repair hold.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 17 and L21
     - Top 18 and L22
   * - Top, correlation record
     - 86.0%
     - 87.0% (platform values 90.8%)
   * - Top, final stage
     - 87.7%
     - 90.7%
   * - Slice, correlation record
     - 99.1%
     - 90.8%
   * - Top, final setup WNS at SS (ps)
     - +7.5
     - +1.9
   * - Slice, final setup WNS at SS (ps)
     - +6.5
     - +21.2

The attempt failed, and the slice fell below the target. The lower values
made long wires read fast: the endpoints farthest off on top 18 are input-port
paths over nets of about 90 um, such as ``u_east0.u_r.held_data[29]``, which
read 57 ps optimistic, beside pessimistic ones such as ``m2_axi_wstrb[24]``
(-58 ps). Measured on the netlist that it was fitted on, a fit reads well;
once the route repair has worked with it, the latest endpoints are those that
it reads too fast. The weighting was taken out again.

Not checked: top 18 and L22 had no sign-off run.
