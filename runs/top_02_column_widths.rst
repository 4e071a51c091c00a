Top, wider columns: the overflow moves but does not go
=======================================================

After the M6 straps were kept off the SRAM row's edges, five tracks of
overflow remained, three at the directory's west edge and two at the corners
of the second SRAM pin channel. Two widths were raised in turn: the pin
channels between the leaf banks from 10 to 12 um, and the west turning
column from 24 to 30 um and then to 36 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Overflow (tracks)
     - Wire (um)
     - Utilization of the top
   * - west column 24, pin channels 10
     - 423.20 x 270.00
     - 5 (M6 3, M4 2)
     - 912,861
     - 37.5%
   * - west column 30, pin channels 12
     - 433.19 x 270.00
     - 2 (M6 2)
     - 928,780
     - 35.8%
   * - west column 36, pin channels 12
     - 439.18 x 270.00
     - 66 (M6 64, M5 1, M4 1)
     - 928,712
     - 34.9%

From the report of the 36 um run::

    die            439.18 x 270.00 um
    own cells      32905 (planned 12,000)
    utilization    34.9% of the core less the slices
    setup          WNS -276.9 ps, TNS -9420 ps (slow)
    overfull gcell edges in the congestion report: 66

.. image:: top_02_column_widths.png
   :width: 100%

Diagnosis. The wider pin channels cleared their own mouths, but the overflow
at the directory's west edge did not follow the west column's width. It fell
to two tracks at 30 um and rose to 66 at 36 um, in two bands at the heights
of the W and R pins of slices 2 and 1 (86 to 112 um and 175 to 200 um), with
a few more where those wires leave the row's east edge towards the master
pins. Each band carries 556 wires that leave the slice within 35 um, about 16
a um, while M6 over the row takes about 10.5 a um. The router routes the band
straight over the row, because the master pins of ports 1 and 2 stand level
with their slices on the far side and the way round the row is longer. How
much spills over then depends on the placement around the directory, not on
the column. The column width is therefore no remedy, and 30 um is kept for
the turn of one channel and the walker links, which the capacity estimate in
the physical plan puts at 24.5 um.

Fix. The east pins of ports 0 and 1 were packed down from the north end of
the east edge and those of ports 2 and 3 up from the south end, on every
second track of M4 and M6, so that a channel of slice 1 or 2 reaches its pins
around the row by a path no longer than the one over it. The next record
gives the result.

Not checked here: as in the first record, timing figures are estimates on
the slice's placed views and typical-only SRAM views, with ideal clocks.
