Integration notes
=================

These notes are for the team that places ``mmu_top`` in the SSD controller.
Ports and registers are specified in the Interface document, and the
behaviour behind them in the specification.

Clocks
------

``clk`` is the LPDDR5-8533 command clock, 1,066 MHz. The SoC's AXI4-Lite
clock must be a synchronous divide-by-two of the same source, and
``clk_div_phase`` must be high in each ``clk`` cycle that ends with a rising
edge of that clock. The MMU makes its own ``ctl_clk`` from ``clk`` and
``clk_div_phase``, so the control master and the MMU share one phase without
a synchronizer. If ``clk_div_phase`` stops toggling, ``ctl_clk`` stops, and
so does the control domain's reset.

Resets
------

``rst_n`` and ``rst_ctl_n`` are asynchronous, active low, and can be asserted
in any order. Hold ``rst_n`` for at least 8 cycles of ``clk`` and
``rst_ctl_n`` for at least 4 cycles of the AXI4-Lite clock, with the clocks
running. After ``rst_n`` the MMU clears its ways (256 cycles) and its page
tables (2,048 cycles) before it serves requests. Software waits for
``STATUS[0]`` and ``STATUS[1]`` before it programs the tables.

Software sequence
-----------------

1. After reset, poll ``STATUS`` until the tables and slices are ready.
2. For each sandbox, write its directory entries and the leaf entries of its
   pages through ``TABLE_INDEX``, ``TABLE_WDATA`` and ``TABLE_CMD``. Sandboxes
   that share a leaf table get different directory offsets.
3. To free or change a mapping, write the new table entries, then run a
   shootdown over the changed pages and wait until it has completed (pending
   and busy 0 and the toggles equal) before the old frame is reused.
4. Error counters, the first-fault log and ``ctl_irq`` report faults and
   corrected errors.

AXI4 ports
----------

Each cluster port carries the program ID on ``aruser`` and ``awuser``. The
slice keeps at most 32 transactions outstanding per ID and direction and
stalls the address channel beyond that. A burst must not cross a 4 KiB
boundary, as AXI4 requires, so it never crosses a page. W beats may come
before their AW. Write responses and read data keep AXI order per ID. The
fabric may answer different IDs in any order and must keep order per ID.

The cache, prot, QoS, region and lock signals of AXI4 are not carried.
Fabric ports that need them tie them to their defaults outside the MMU.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional mode. In shift mode both
are 1, every clock gate is open, both reset synchronizers are bypassed and
all scan registers shift on ``clk`` at 100 MHz through 20 inverting chains
(``scan_in[19:0]`` to ``scan_out[19:0]``).

Physical
--------

The four cluster ports are on the west edge in cluster order from north to
south, the four fabric ports on the east edge in the same order, and the
control port, clock, resets and scan on the north edge. Signals use M1 to M7.
M8 and M9 carry power only, and the grid is fed at M9. Each 256x34 SRAM is
taken at 3 mW and each 2048x39 SRAM at 8 mW for the static drop, and the
drop limit of 3% per rail is shared as 1.0% for a slice and 2.0% for the top.

Hand-off views
--------------

``make views`` builds both levels to GDS and writes the views of each level
into ``build/flow/LEVEL/views/``. ``mmu_top`` is the block to integrate, and
the slice's views are needed only to read the top's netlist in full.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``build/flow/mmu_top/final/final.gds``
     - the slices' own layouts merged in; the nine SRAM cells are empty,
       since the kit has no layout of its SRAMs, and must be filled from the
       SRAMs' own GDS at chip assembly
   * - abstract
     - ``mmu_top.lef``
     - 374.22 by 321.84 um, pins on M4 to M7, supply pins on M9
   * - timing
     - ``mmu_top_slow.lib``, ``mmu_top_typical.lib``, ``mmu_top_fast.lib``
     - one corner per file, each written alone, from constraints without a
       driving cell on the clock
   * - netlist
     - ``mmu_top.v``
     - instantiates ``mmu_slice``, whose netlist is ``mmu_slice.v``
   * - parasitics
     - ``mmu_top_slow.spef`` and the others
     - the top's own wires; the slices' are in their own SPEF files
   * - constraints
     - ``mmu_top.sdc``
     - the functional mode

The SRAMs have typical timing views only, so every arc that passes one is an
estimate at the slow and fast corners. The slices' timing views give the
clock-to-output arcs of their ready outputs about 50 ps shorter than their
netlists do, and the top's view inherits that on the ports that the slices
drive through the top (``m*_axi_rready``, ``m*_axi_bready`` and the west
outputs). Flat timing through both netlists meets the port budgets there,
with 25.6 ps to spare at SS, so chip-level timing of those ports should read
the netlists and SPEF files rather than the top's view.
