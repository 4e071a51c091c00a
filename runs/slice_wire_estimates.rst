Wire estimates and the second repair
====================================

Wire values
-----------

The first layout (run L1) met setup after placement by 47.8 ps, yet missed it
by 1,519 ps after global route. The placement estimate of one net on the
worst global-route path gave no wire at all:

::

    Driver pins   _32853_/Y output (OR3x1_ASAP7_75t_R)
    Pin capacitance: 3.31-4.74
    Wire capacitance: 0.00

The net spans 146 um. The setup had given the signal and clock wire values
as ``set_wire_rc -layers``, averaged from the per-layer values, and the
router took none from that form (EST-0010 to EST-0013 at each stage: wire
resistance and capacitance 0). Placement, repair and timing-driven placement
therefore all ran without wires. The setup now computes the mean of M2 to M6
itself and gives it with ``-resistance`` and ``-capacitance`` for each
corner, and M5's values for the clock. The same net then shows 26.17 fF of
wire at placement and 35.89 fF at global route.

Repair after legalization
-------------------------

With wires (run L2), timing repair reached +23 ps, but the stage ended at
-176.7 ps. Legalization had moved cells up to 35.5 um, the repair's new
buffers among them, which had been placed over SRAMs and halos:

::

    place_repair: 35256 cells, setup WNS 23.0 ps (slow)
    max displacement           35.5 u
    place: 35256 cells, setup WNS -176.7 ps TNS -63354 ps (slow)

A second round of estimate, repair and legalization followed the first; it
moved nothing more than 0.0 um and ended at +32.4 ps (run L3).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Global-route WNS (ps)
     - Overflow
   * - L1, no wire values
     - +47.8
     - -1,519.2
     - 1,158
   * - L2, wire values, one repair
     - -176.7
     - -935.8
     - 2,156
   * - L3, second repair
     - +30.4
     - -160.8
     - 1,574
