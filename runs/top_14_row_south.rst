Top 14: SRAM row against the south edge
=======================================

The third attempt puts the SRAM row against the south edge of the core, so that
the only strip is north of it. The channels of slices 0 and 1 pass the row
through that strip, and those of slices 2 and 3, which face the row, cross it
on M6 to east pins opposite them. The slice, the channels between the slices
and the columns are those of top 13 before its fixes (west column 10 um, pin
channels 6 um, east column 3 um), and the die is the same, 336.64 by 264.60 um
(89,075 um2). The settings are in ``attempts/top_14_row_south.patch``, against
commit 38ee60b; that patch also spreads the crossing ports' east pins over
56.7 um, as top 13 came to do, where the run itself gave them 38.6 um.

.. image:: top_14_row_south.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 14
   * - setup at SS, placed / global route (ps)
     - +21.3 / -387.0
   * - global-route overflow
     - 12,975 edges, 15,328 tracks, 195 edges short of tracks
   * - die above 100% of what detailed routing can fill
     - 4.7%

The congestion map covers the western half of the row below slice 1 and the
east edge of the last leaf bank. With the row on the edge, every wire that
must pass it south of the strip crosses it on M6: both channels of slices 2 and
3 (1,340 wires) and the walker's wires to the lower half of the row meet within
the row's lower 130 um, at 12 wires a um, where M6 gives 9.4 after the router's
cut. The worst path, a status counter into the control block's read data
(-387 ps), was routed around the congestion. The attempt failed at global route
and was not carried further.
