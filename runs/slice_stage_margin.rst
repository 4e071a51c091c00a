Placement setup margin
======================

On the RTL with ``PMT_DEPTH`` 6 (run L10) placement met setup by 35.3 ps and
global route missed it by 14.1 ps, a loss of 49.4 ps. The worst paths at
global route:

::

    -14.1   879.6 ps  20 levels  u_way_writes.slot_valid[0] -> u_lookup.s1_ways[0]
     -9.8   307.8 ps   5 levels  u_write_buffer.u_output.main_data[71] -> m_axi_wdata[71]

The first is a logic path of the RTL (the S1 choice between a way write and a
lookup). The second is the W output register, which sits between the write
buffer in the west and the east pins; the slice keeps 298 ps for it.

The placement stage now aims at a setup margin of 50 ps, 1.0 times that loss
(run L11), for 22 um2 more cell area (0.4%):

.. list-table::
   :header-rows: 1

   * - Run
     - Margin (ps)
     - Placed WNS (ps)
     - Global-route WNS (ps)
     - Loss (ps)
     - Cell area (um2)
     - Overflow
   * - L10
     - 0
     - +35.3
     - -14.1
     - 49.4
     - 5,300.3
     - 5
   * - L11
     - 50
     - +47.1
     - +25.5
     - 21.6
     - 5,322.4
     - 13

The loss fell with the margin, so 50 ps is now 2.3 times the loss. The margin
is to be set again once routed runs measure the loss to detailed route.
