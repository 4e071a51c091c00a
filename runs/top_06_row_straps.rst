Top, static IR drop: M6 straps across the SRAM row
===================================================

``make power-top`` analyses the static drop of the routed top with the
feed points that the physical plan gives, the crossings of an M9 and an M8
strap of the same net on a grid of 43.2 um (72 points a net). The SRAMs count
8 mW each. Cells switch at an activity of 0.1, and each slice counts 20 mW
(its four way SRAMs at 3 mW and its cells at about the top's rate per cell),
an estimate until the slice's own sign-off run gives its power. The limit is
the top's 2.0%. M8, M9, V7 and V8 have no resistance in the platform, so the
analysis gives them the extraction rules' 8.4 and 8.9 mohm per um and the
platform's via values.

First analysis
--------------

The plan kept every M6 strap off the SRAM row and 5.4 um beside it, for the
channels that cross the row. The row's cells and SRAMs were then fed only
along the thin M5 straps (0.12 um), from the M6 straps at the row's north and
south ends, 83 um from its middle:

::

    flow: power: VDD worst static drop 106.29 mV, 15.18% (limit 2.0%)
    flow: power: VSS worst static drop 105.93 mV, 15.13% (limit 2.0%)

The worst points were the SRAMs' own supply pins, at 0.599 to 0.603 V. The
cells in the pin channel between leaf banks 0 and 1 showed the cause: their
drop rose from 1 mV south of the row to 35 mV at its middle and fell again to
the north. M5 and M7 both run up the die, so no via between them can help
without M6.

Fix
---

One strap pair in four (``level_row_strap_step``) now crosses the row, eight
pairs at 21.6 um. The temporary obstructions that keep the other straps off
M6 are cut around these pairs, which stand where the grid's own pitch puts
them. They take about 100 of the 2,600 M6 tracks over the row, and the global
route still ends within the router's reserve.

.. image:: top_06_row_straps.png
   :alt: M6 of the routed top, supply and signal wires: eight strap pairs
         cross the SRAM row, the rest of M6 over the row carries the channels

.. list-table::
   :header-rows: 1

   * - Run
     - VDD (mV)
     - VSS (mV)
     - Worst (% of 0.7 V)
   * - no M6 over the row
     - 106.29
     - 105.93
     - 15.18
   * - one pair in four crosses the row
     - 8.14
     - 7.91
     - 1.16
   * - the same grid, layout of the second sign-off run
     - 5.77
     - 5.36
     - 0.82

The first whole sign-off run measured 8.14 mV (1.16%) on the same layout
with its own workload power and feed, within the limit.

Not checked: the slice's power is an estimate, and current density, which
ASAP7's LEF does not limit.
