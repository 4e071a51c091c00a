First synthesis and PMT_DEPTH
=============================

The first synthesis of the slice (run S1, RTL 682e627 with ``PMT_DEPTH`` 8)
gave 30,037 cells, 20% over the plan's 25,000, with 9,826 registers. The
estimate missed the clock by 20 ps, on a path from the slice's reset register
to ``m_axi_bready``:

::

    Note: [FLOW-040] 30037 cells, 9826 of them registers, area 6481.2; the clock of 938 ps is missed by 20 ps
    Note: [FLOW-046] the latest path runs from reset_n$_DFF_P_/QN to m_axi_bready

The pending-miss table sets the depth of the write-data buffer too
(``2 * PMT_DEPTH`` beats of 289 bits), so it is the main lever on the count.
Synthesis at five depths on the same RTL (run S2):

.. list-table::
   :header-rows: 1

   * - ``PMT_DEPTH``
     - Cells
     - Registers
     - Area (um2, with SRAMs)
   * - 4
     - 24,986
     - 7,146
     - 5,385.5
   * - 5
     - 25,391
     - 7,828
     - 5,582.9
   * - 6
     - 26,317
     - 8,503
     - 5,844.6
   * - 8
     - 29,691
     - 9,861
     - 6,454.1
   * - 10
     - 33,199
     - 11,240
     - 7,099.0

Each entry costs about 1,700 cells. A depth of 4 comes nearest 25,000 (14
cells under it). The RTL has since set 6 (04948b7), as the smallest depth
that sustains 32 bytes per cycle, which puts the slice 5% over the plan; the
floorplan is sized from that count. The top with the slice as a black box
(run T1) has 11,509 cells against the planned 12,000.

Synthesis keeps every register of the RTL with its polarity, so each
DFFHQNx1 comes with an inverter on its output; about a fifth of the cells are
those inverters. The SLVT share is 4.5% after synthesis, against the cap of
32%.
