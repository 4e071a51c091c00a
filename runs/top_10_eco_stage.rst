ECO stage of the top
====================

The top's last setup and hold repair ran on global-route estimates, and its
final stage only filled and extracted the routed database. The ECO stage
(``make eco-top``) now repairs on extracted wires between them, as the
slice's final stage does. It was run on the routed database of top 11 (the
slice's L17 views), in the build folder ``build/h_margins`` at commit
c87bcec. The settings give no ECO margins yet, so it took the route stage's
margins of 0 ps for setup and 10 ps for hold. The figures are provisional,
since the top's floorplan is being redrawn.

::

    flow: route: 32683 cells, cell area 4062.0 um2, utilization 60.6%, setup WNS 25.1 ps TNS 0 ps (slow), hold WNS 12.4 ps (fast)
    flow: eco: setup margin 0 ps, hold margin 10 ps
    flow: eco: 0 routing violations
    flow: eco: 33361 cells, cell area 4117.3 um2, utilization 60.7%, setup WNS 25.0 ps TNS 0 ps (slow), hold WNS 14.0 ps (fast)

No end missed either margin on the extracted wires. The repair still added
678 hold buffers and resized 359 cells, because the router's hold repair
also pads ends that meet the hold margin narrowly. The incremental detailed
route of the changed nets ended with no violation. No hold buffer was put
between a ready output and its gate, and the least hold at the ready outputs
went from 45.0 to 45.2 ps. That run held the ready outputs' nets out of the
repair, as the route stage then did. Once the route stage's rule was taken
out, the stage without it (commit a2e2d47) wrote the same DEF from the same
database.

Sign-off's slack check alone (``signoff run --only slack``) was run on the
final DEF without and with the stage. Flat timing (``checks/flat_timing.tcl``)
was run on the final netlists of both levels with the flow's own extraction,
not sign-off's, so its figures are not those of the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the ECO stage
     - With it
   * - own cells
     - 32,683
     - 33,361
   * - cell area (um2)
     - 4,062.0
     - 4,117.3
   * - router violations
     - 0
     - 0
   * - setup at SS, flow
     - +25.1 ps
     - +25.0 ps
   * - hold at FF, flow
     - +12.4 ps
     - +14.0 ps
   * - setup at SS, sign-off
     - +13.4 ps
     - +14.4 ps
   * - hold at FF, sign-off
     - +11.4 ps
     - +13.3 ps
   * - flat setup out of the slices at SS
     - +15.9 ps
     - +15.9 ps
   * - flat hold into the slices at FF
     - +8.7 ps
     - +12.6 ps
   * - wire fit, endpoints within 30 ps
     - 98.0%
     - 98.0%

Sign-off's worst setup path at SS stays ``m1_axi_arready`` into
``u_slice1``, and its worst hold at FF moved from a scan input of
``u_east1.u_w`` (+11.4 ps) to one of ``u_east3.u_w`` (+13.3 ps). The wire fit
compares the global route with the extraction before the repair, which is of
the same netlist, so the stage leaves it as it was.

Not run: a whole sign-off run, GDS, DRC, LVS and IR drop of the layout with
the ECO stage, and flat timing on sign-off's parasitics. The stage took 16 s
on 3 threads.
