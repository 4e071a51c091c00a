Top, east pins packed towards the strips: no overflow
=====================================================

With the master pins of ports 0 and 1 packed down from the north end of the
east edge (229.9 to 268.3 um and 191.3 to 229.8 um) and those of ports 3 and 2
up from the south end (1.7 to 40.1 um and 40.2 to 78.7 um), global route of
the top ends with no overflow on any layer. The die is unchanged from the
30 um run, 433.19 by 270.00 um, with the slices' abstract from their placed
database. The netlist is the top's synthesis of this commit's RTL, 11,509
cells and 4,147 registers.

From the run's report::

    die            433.19 x 270.00 um
    own cells      31516 (planned 12,000)
    cell area      3918.3 um2
    sram area      16934.9 um2
    slice area     56964.2 um2
    utilization    35.7% of the core less the slices
    setup          WNS -277.0 ps, TNS -9163 ps (slow)
    hold           WNS -5.8 ps, TNS -6 ps (fast)
    overfull gcell edges in the congestion report: 0

.. image:: top_03_east_pins.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Wire (um)
     - M6 use
     - Own cells
   * - east pins in quarters, west column 30
     - 2
     - 928,780
     - 42.5%
     - 32,464
   * - east pins packed towards the strips
     - 0
     - 858,405
     - 37.8%
     - 31,516

The placer put the east register slices of ports 0 and 1 in the north strip
and those of ports 2 and 3 in the south strip, about halfway between the
slices and the east pins (median x of 330 um), where the paths on both sides
of the register balance. The walk arbiter stands in the west column beside
slices 1 and 2, and the control block at the row's north-west corner. The
wire length fell by 7.6%, and M6 use by five points, because fewer channel
wires now cross the row.

Cell count. The top's own logic has 31,516 cells after placement and repair,
against the plan's 12,000 and the sign-off ceiling of 24,000 on the
synthesized netlist, which holds 11,509. About 4,400 are port buffers, and
most of the rest are repeaters on the 2,700 channel wires, which run 150 to
250 um from the slices' east edges to the east register slices, and on the
west port nets. The plan's estimate counted neither.

Timing. Every figure is an estimate: the slices are timed by views from
their placed database, the SRAMs by typical-only views, and the clocks are
ideal. The top's own paths meet: the slowest path across a channel, from
``u_slice1/m_axi_wstrb[28]`` to ``u_east1.u_w.held_data[29]``, has 63 ps to
spare, and the walker's slowest, from ``u_walk_pipeline.h_slot[2]`` to
``u_walk_pipeline.fill_status[6]``, 65 ps. The misses, against the goal of no
worse than -47 ps, lie on the slice boundary and on the east ready inputs:

.. list-table:: Latest paths at SS (slack, data arrival, start, end)
   :header-rows: 1

   * - Slack (ps)
     - Arrival (ps)
     - Start
     - End
     - Cause
   * - -277.0
     - 397.5
     - ``s1_axi_awvalid``
     - ``u_slice1/s_axi_awvalid``
     - the slice needs the input 788 ps before the clock
   * - -269.5
     - 802.5
     - ``u_slice3/s_axi_wready``
     - ``s3_axi_wready``
     - the slice's output comes 764 ps after the clock
   * - -255.4
     - 788.4
     - ``u_slice0/s_axi_awready``
     - ``s0_axi_awready``
     - as above, 748 ps
   * - -227.5
     - 630.1
     - ``m1_axi_wready``
     - ``u_slice1/m_axi_wready``
     - ready crosses the die unregistered, and the slice needs it 508 ps early
   * - -198.4
     - 681.4
     - ``u_slice2/m_axi_bready``
     - ``m2_axi_bready``
     - as above, outward
   * - -196.4
     - 396.0
     - ``s0_axi_arvalid``
     - ``u_slice0/s_axi_arvalid``
     - as ``s_axi_awvalid``
   * - -167.9
     - 700.9
     - ``u_slice3/s_axi_bvalid``
     - ``s3_axi_bvalid``
     - the slice's output comes 680 ps after the clock
   * - -92.1
     - 625.1
     - ``u_slice2/s_axi_rvalid``
     - ``s2_axi_rvalid``
     - as above, 600 ps
   * - -84.5
     - 483.2
     - ``u_core_reset_sync.stage[1]``
     - ``u_slice3/m_axi_wready``
     - the reset gate on the ready path

The interface has every slice output driven by a register and every slice
input except the ready inputs go into one. The valid inputs and the ready
and valid outputs of the slice's west port break that rule in these views.
At the top, the east ports' single forward registers pass ``m*_axi_wready``,
``bready`` and ``rready`` combinationally between the east pins and the
slices, 180 to 250 um apart. Both are for the RTL to mend, and the layout
cannot recover them: the west paths have about 20 ps of wire and buffer at
the top.

Hold misses by 5.8 ps only at ``clk_div_phase`` into ``phase_early``, an
input with no hold delay under ideal clocks, and is left to the clock tree
and hold repair.

Not checked here: the clock tree, hold repair, detailed routing, IR drop,
and the slice's routed views, none of which exist yet.
