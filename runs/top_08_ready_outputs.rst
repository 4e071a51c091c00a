Top run 11: hold buffers off the ready outputs
==============================================

Flat timing of layout top 9, on sign-off run 4's netlists and parasitics of
both levels, missed one path out of the slices at SS, while the top's own
sign-off had passed it with ample slack:

::

    FAIL setup out of the slices: worst slack -4.8 ps, 1 endpoints below 0,
         worst path u_slice0/reset_n$_DFF_P_/QN -> m0_axi_rready

The path runs from the slice's reset register through its ready gate to the
slice pin (609.4 ps), then across the die to the east port through two
rebuffers, the east register's OA21 gate, a hold buffer and the port buffer
(827.4 ps). Two things separate it from the top's own reading of +57.8 ps.
The slice's timing view gives its clock-to-``m_axi_rready`` arc about 50 ps
shorter than the netlist under it, and flat timing measures the port budget
from the mean arrival of every register of the MMU (356.8 ps at SS), which
the slices' early trees put about 12 ps ahead of the top's own mean. Neither
can be seen by the top alone.

The hold buffer ``hold28507`` (BUFx2, 32 ps at SS) had been added by the
route stage's hold repair on global-route estimates. In flat timing at FF
the port's hold slack with it was +58.3 ps, so it was not needed there.

Fix
---

The route stage now takes off any hold buffer that repair has put between a
ready output (``m*_axi_rready``, ``m*_axi_bready``, ``s*_axi_*ready``) and
its gate, and fails if the hold slack at those ports then falls under its
hold margin of 10 ps. In this layout only ``hold28507`` was taken off, and
the ports kept 36.9 ps of hold on the global routes. Nothing else in the
layout changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - top 9 (sign-off run 4)
     - top 11 (sign-off run 5)
   * - flat setup out of the slices, SS, sign-off parasitics
     - -4.8 ps (``m0_axi_rready``)
     - +25.6 ps (``m0_axi_rready``)
   * - flat setup into the slices, SS
     - +19.4 ps
     - +27.3 ps
   * - flat hold into the slices, FF
     - +3.0 ps
     - +3.8 ps
   * - flat hold out of the slices, FF
     - +47.4 ps
     - +48.1 ps
   * - top sign-off setup at SS
     - +5.8 ps
     - +13.4 ps
   * - top sign-off hold at FF
     - +12.7 ps
     - +11.4 ps
   * - flow's setup at SS after extraction
     - +16.6 ps
     - +25.1 ps
   * - own cells
     - 32,684
     - 32,683

Run 10 tried a route-stage setup margin of 20 ps instead.
Repair could not buy it on these wire-bound pass-through paths (global route
ended at +5.3 ps against +3.9), the final setup fell to +15.0 ps, and flat
slack out of the slices on the flow's extraction fell from +4.4 to +2.6 ps,
so that setting was put back.

.. image:: top_08_ready_outputs.png
   :alt: the routed top of run 11: the four slices in the west column, the
         table SRAM row in the east part, the top's cells in the channels and
         around the SRAM row

Not checked here: the slices' views were left as they are, so the top's own
sign-off still reads the slice boundary about 50 ps optimistic on these
arcs, and only flat timing judges them.
