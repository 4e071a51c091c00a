Top, on the slice's own views: west column of 36 um
===================================================

The slice's flow now writes its own abstract and timing views, one corner a
session, from its layout through global route with ``PMT_DEPTH`` 6 (the
slice's run L11). The slice became 179.226 by 71.28 um, narrower and taller
than the abstract of the earlier records, so the slice column and the core
grew to 319.68 um and the strips beside the SRAM row to 76.5 um. The top was
run again on these views, first with the west column of 30 um, then with
36 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Overflow (tracks)
     - Wire (um)
     - Own cells
     - Utilization of the top
     - Setup WNS at global route (ps)
   * - west column 30
     - 368.23 x 321.84
     - 4 (M6)
     - 850,193
     - 28,439
     - 31.2%
     - +28.5
   * - west column 36
     - 374.22 x 321.84
     - 0
     - 863,447
     - 28,873
     - 30.4%
     - +7.9

With 30 um, four gcell edges at the directory's west edge (x = 214.3 um, at
heights 132 um and 209 to 216 um) carried 7 wires on 6 tracks. The nets
there are W data of slices 1 and 2 on their way to the east register slices
of ports 1 and 2, which placement put in the strips just above and below the
row, east of the directory. From the slice's W pins a path over the
directory and up a pin channel is as short as one up the west column, and
with the bundles at 16 wires a um the router sent a few over the row. A west
column of 36 um leaves the bundles room to spread before they meet the row,
and the global route ended with no overflow. The die grew by 6 um, which is
kept.

From the report of the 36 um run::

    die            374.22 x 321.84 um
    own cells      28873 (planned 12,000)
    utilization    30.4% of the core less the slices
    setup          WNS 7.9 ps, TNS 0 ps (slow)
    hold           WNS -6.2 ps, TNS -6 ps (fast)
    overfull gcell edges in the congestion report: 0

.. image:: top_04_slice_views.png
   :width: 100%

Timing, an estimate on ideal clocks, the slice's views of its placed and
globally routed layout and the SRAMs' typical-only views, now meets the goal.
The boundary paths of the earlier records, which reached -277 ps on views
taken from an earlier placement of the slice with ``PMT_DEPTH`` 8, are gone:
the slice now meets its own port budgets. The latest paths at SS:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Arrival (ps)
     - Start
     - End
   * - 7.9
     - 475.1
     - ``u_slice1/m_axi_rready``
     - ``m1_axi_rready``
   * - 14.8
     - 468.2
     - ``u_slice2/m_axi_rready``
     - ``m2_axi_rready``
   * - 22.6
     - 460.4
     - ``u_slice1/m_axi_bready``
     - ``m1_axi_bready``
   * - 24.3
     - 627.3
     - ``m0_axi_wready``
     - ``u_slice0/m_axi_wready``
   * - 42.3
     - 396.7
     - ``u_slice0/scan_out[3]``
     - ``scan_out[3]``
   * - 51.9
     - 431.1
     - ``u_core_reset_sync.stage[1]``
     - ``m3_axi_bready``
   * - 86.1
     - 780.9
     - ``u_status.u_table_corrected.value[0]``
     - ``u_status.u_table_corrected.value[2]``
   * - 103.4
     - 774.0
     - ``u_walk_pipeline.leaf_syndrome[19]``
     - ``u_walk_pipeline.fill_status[6]``

Every path within 60 ps of the limit runs between an east pin and a slice:
the ready signals that the east ports' single forward registers pass
combinationally across the 180 to 250 um between the slices and the east
pins, and the reset gate on the valid and ready outputs. These are the first
paths to fail once the clock tree and extraction add their share. A
registered ready in the east register slices, as the specification's section
on them describes, would take them off the list. The top's own logic has
86 ps or more to spare.

The top's own cell count is 28,873 after placement and repair, against the
plan's 12,000 (11,509 in the synthesized netlist). About 4,400 are port
buffers and most of the rest repeaters on the long channel and port nets.

Hold misses by 6.2 ps only at ``clk_div_phase`` into ``phase_early``, an
input with no hold delay under ideal clocks, and is left to the clock tree and
hold repair.

Not checked here: the clock tree, hold repair, detailed routing and IR drop.
The slice's views come from its layout through global route, not from a
routed slice.
