Congestion at the way SRAMs
===========================

After run L3 the global route overflowed by 1,574 tracks, 1,279 of them on
M6, and lost 191 ps against placement. The congestion report, summed over
bins of 20 um, put nearly all of it in one band at x = 140 to 160 um over the
whole height, at the east side of the SRAM row. The nets there were mostly
local ones of the lookup logic and nets from the pin channels to the east
logic:

::

    M6              229019        154624           67.52%             3 /  0 / 1008
    [INFO GRT-9011] Tightest area (147.1, 16.0) (149.3, 18.2) um: 106% of what detailed routing can fill

Cause
-----

Over an SRAM only M5 and M6 are free, so every wire that crosses the way row
takes M6 there or the strip beside it. The first floorplan was 57.24 um tall,
which left a strip of 14.7 um. Its ways stood in two facing pairs, so the
lookup logic sat in two channels between SRAMs, and each channel reached the
rest of the slice only through the strip or over an outer SRAM.

Runs L4 to L9 changed one thing each:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Global-route WNS (ps)
     - Reading
   * - L3
     - 57.24 um, facing pairs
     - 1,574
     - -160.8
     -
   * - L4
     - 70.2 um tall
     - 805
     - -214.4
     - overflow left only over the outer SRAMs, one track per gcell row
       over capacity (6 of 7 on M6)
   * - L5
     - R and W pins moved to the south end
     - 1,239
     - -299.6
     - the buses then crossed on M6 over the SRAMs at low rows; reverted
   * - L6
     - channels at 75% density
     - 1,347
     - -752.9
     - more logic in the channels, same crossings; reverted
   * - L7
     - region adjustment over the SRAMs
     - 3,336
     - -291.4
     - the router's region adjustment cuts capacity and cannot restore it;
       reverted
   * - L8
     - outer ways face out, inner ways share one central channel
     - 172
     - -41.6
     - the outer SRAMs no longer carry a channel's wires
   * - L9
     - L8 with R and W pins back at the north end
     - 12
     - +5.6
     - 12 single tracks over capacity, all with free tracks

Fix
---

The slice is 70.2 um tall (the derivation is in the physical plan), and the
ways stand N, FN, N, FN: way 0 faces the open logic west of the row, way 3
the open logic east of it, and ways 1 and 2 face one central channel of
15 um. The R and W channels keep the north end of both edges, so their buses
cross in the strip and over the upper part of the SRAMs.

Halo at the pin edges
---------------------

Runs L9 to L12 left 5 to 38 gcell edges one track over the adjusted
capacity, each with free tracks, nearly all in the gcells at the pin edges of
ways 2 and 3 (x = 96.9 to 97.5 um and 116.3 um) and just above the row:

::

    H 6 7 116.2800 37.0500
    H 6 7 96.9000 32.4900
    H 12 13 97.4700 44.4600

Cells placed up to 1 um from a pin edge left the pins' wires only M6 over the
SRAM and the crowded rows beside it. A row halo of 2.0 um keeps a lane free
of cells along every pin edge; it also clears the 2 um gaps between the
SRAMs that stand back to back, whose short rows held no useful cells. On the
same RTL (6d84082):

.. list-table::
   :header-rows: 1

   * - Run
     - Halo (um)
     - Overflow
     - Placed WNS (ps)
     - Global-route WNS (ps)
   * - L12
     - 1.0
     - 38
     - +70.8
     - +3.5
   * - L13
     - 2.0
     - 3
     - +73.9
     - +51.0

Three gcell edges stay one track over, all at the pin edge of way 3
(x = 116.3 um, at y = 0.6, 39.3 and 42.8 um), at 95% of what detailed
routing can fill. Zero overflow, which the plan asks for, is not reached;
detailed routing has not been run to show whether these places route.
