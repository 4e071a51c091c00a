Top 12: flatter slice, columns sized by their use
=================================================

The first attempt at the specification's outline of 89,000 um2 keeps the plan
of the signed-off top (channels around the SRAM row) and takes the room out of
its parts. The slice is redrawn 63.72 um tall and 200.72 um wide (core height
62.64 um, run L18 of the runs table), so that four slices and three channels of
2.5 um make a core 262.44 um tall. The west column goes from 36 to 24 um, the
SRAM pin channels from 12 to 8 um and the east column from 24 to 12 um, which
is about what the cells and turns of top 11 took in its picture. The settings
are in ``attempts/top_12_flat_slice_columns.patch``, against commit 38ee60b.

.. image:: top_12_flat_slice_columns.png
   :width: 600

The run ended at global route (``make groute-top report-top picture-top`` with
8 threads, in a build of its own).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 11 (signed off)
     - Top 12
   * - die (um)
     - 374.22 x 321.84
     - 363.69 x 264.60
   * - die area (um2)
     - 120,439
     - 96,233
   * - utilization by the plan's definition
     - 28.1%
     - 43.5%
   * - setup at SS, placed / global route (ps)
     - 
     - +18.8 / -11.7
   * - global-route overflow
     - 0
     - 32 edges, by one track each

The worst path at global route is ``m2_axi_awready`` into ``u_slice2`` (-11.7
ps), the ready that the register slice passes back to the slice. The overflow
lies at the west edge of the directory, where the channels of slices 1 and 2
turn. What limits this plan is its width: with the channels turning around the
row, the columns beside the row add 44 um to the 102 um of SRAMs, and the die
is 8% over the outline even with the flatter slice. The attempt was not carried
further.
