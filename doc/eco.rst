Functional ECO: the FAULT_COUNT register
========================================

Release 1.6 adds one register to the signed-off top of release 1.5 as an
engineering change order on its routed database. Software needs the number of
faulted requests, since ``FAULT_INFO`` keeps only the first fault after a
clear. The new read-only register ``FAULT_COUNT`` at control offset 0x03C
counts the requests that fault in all four slices.

The frozen design is release 1.5: the RTL of commit 0ebf1c3, the slice of
layout L48 and the top of run top 76. Its RTL, scripts and make rules stay as
they are, so ``make signoff`` still rebuilds its routed top. The change is a
series of patches in ``eco/fault_count`` that ``make eco-source`` applies to a
copy of ``rtl/``, ``doc/`` and ``tb/`` under ``build/eco/fault_count/src``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Content
   * - ``rtl.patch``
     - The register in ``mmu_top_status``, ``mmu_top_control`` and
       ``mmu_top``.
   * - ``interface.patch``
     - The register row and the rules below, in the interface specification.
   * - ``bench.patch``
     - The testbench's ``fault_count`` test.

``make eco`` synthesizes the patched copy and runs the scripted stages on the
frozen routed top, and ``signoff/mmu_top_fault_count.toml`` (named
``mmu_top-fault_count``) signs the result off.

Specification change
--------------------

The register row added to the control register map:

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 8 52

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - 0x03C
     - ``FAULT_COUNT``
     - RO, W clears
     - core
     - Requests that a slice answers with a fault, all slices, once each.
       Up to 4 count in one cycle. Saturates at 0xFFFFFFFF.

A counted fault is a request that a slice answers itself (DECERR or SLVERR,
the interface specification's section Faults), once whatever its burst
length. Error responses of the fabric are passed back and not counted. The
slice reports each such fault on ``stat_fault_valid`` before its response
starts, and the count takes it at the ``clk`` edge after the one that samples
the report, so a fault is counted at the latest one edge after the first R
beat or the B of its response is valid.

The counter is the design's ``mmu_top_error_counter``, which ``WAY_ERRORS``
and the two table error counters use, and its clear travels as they do: a
write sets a request bit in the control domain, the core acknowledges it on
its next ``clk`` edge, and the request falls when the acknowledge is seen.
Where requests meet, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Faults in several slices in one cycle
     - Each counts, so the count rises by up to 4 at one edge.
   * - A clear and faults sampled at the edge at which the clearing write is
       made (its B rises there)
     - The faults win. The clear acts one ``clk`` edge later and removes the
       faults sampled before that edge, and the count after it is the number
       of faults sampled at it.
   * - A count at 0xFFFFFFFF and more faults
     - It stays at 0xFFFFFFFF until a clear or a core reset.
   * - A control reset and a clearing write
     - A reset that holds the control port's ready and valid at 0 from an
       edge before the write is made stops the write, and neither its B nor
       its clear comes. One that holds them at 0 from the edge at which the
       write is made keeps the B at 0, but the clear still acts. A later
       reset neither undoes nor repeats the clear. The count goes on through
       the reset.
   * - A core reset in mid-traffic
     - The count reads 0 after the reset, as the other counters do.
   * - A read and faults
     - A read returns the faults sampled up to two ``clk`` edges before the
       edge at which it is made (its ``ctl_axi_rvalid`` rises there).

The review of this plan found that the frozen specification ordered control
reads and writes by their handshakes. A write whose address and data are
taken while a B waits is made only after that B is accepted, so reads and
writes take effect in the order in which they are made. The interface
specification now says so, and the rule holds for every register.

RTL change
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Change
   * - ``mmu_top_status``
     - A registered count of the four ``stat_fault_valid`` pulses (3 bits),
       a fifth ``mmu_top_error_counter`` (``u_fault_count``) on it, and a
       fifth clear request and acknowledge.
   * - ``mmu_top_control``
     - The address 0x03C: its clear request (``clear_request[4]``) and its
       entry in the read multiplexer.
   * - ``mmu_top``
     - The wider clear handshake and the count between the two blocks.

No port, slice, timing budget or other register changes.

Size of the patch
~~~~~~~~~~~~~~~~~

Synthesis of the patched copy with the top's own script gives 11,703 cells,
4,184 of them registers, against 11,510 and 4,147 for the frozen RTL. The
patch is taken as the fan-in cones of the registers that it adds or changes,
read from that netlist (``flow/eco/cone_patch.py``):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Cells
   * - New registers: the count (32), the event count (3), ``clear_request[4]``
       and ``clear_acknowledge[4]``
     - 37
   * - New clock gate (``u_status.u_fault_count.u_gate.u_icg``)
     - 1
   * - Leaf buffers of the new gate, as on the start's gates
     - 3
   * - Combinational cells of the cones
     - 583
   * - Buffers that isolate new loads on critical start nets (below)
     - 2
   * - Planned cells added
     - 626
   * - Cells of the old cones of ``u_control.ctl_axi_rdata[31:0]`` (most
       that can be removed)
     - 454

The 32 registers of ``ctl_axi_rdata`` keep their names and places. Their
next state changes, since the read multiplexer gains an entry, so their cones
are replaced by the patched netlist's and the old cones' cells that read
nothing after that are removed. The cones hold 973 nets. They read 349 start
nets, and six new clock pins join the start's tree.

Where the cells go
~~~~~~~~~~~~~~~~~~

The counter's fan-in is the four slices' ``stat_fault_valid`` pins, on the
slices' east edge, and the status block's clear logic, and its fan-out is the
control block's read multiplexer. Both blocks sit north of the SRAM row,
between the slice column and the directory SRAM, with the other counters and
the control port's registers. Each new cell starts at the mean place of the
cells that it connects to, nets of more than 16 pins aside, and is then
legalized with every start cell locked. On build eco 4 the added cells fill
the region from x = 197 to 244 um north of the SRAM row (``make
eco-picture`` draws them), and two buffers sit beside the start drivers that
they isolate.

New cells read a start signal on the branch of its buffer tree nearest them.
Where a start driver had less than 100 ps of setup slack, its new loads go
behind one new buffer placed beside it. Without it, on a build of the first
patch script, a long new wire on the core reset synchronizer's output took
the path from it to ``m3_axi_rready`` from +33.0 to -23.7 ps (56.7 ps, the
flow's reading on global routes).

Clocking
~~~~~~~~

Each new register, and the new gate, is connected to the clock leaf of the
nearest start register (or gate) on the same clock, so that each leaf takes a
pin or two and a short wire. The gate takes the master of the start's gate
most like it by name (``u_status.u_fault_gate``, an ICGx4) and, like it,
drives its 32 flip-flops through three BUFx6f leaf buffers, one for each
third of the flip-flops by place. Without them the gate's own net read a slew
of 253 ps at the flip-flops. The first builds put every new ``clk`` register
on the leaf of one gate, which the review found (finding E-2). The new loads
still move the clock of some start registers, because their leaf nets are
routed again: on build eco 4, 246 start clock pins move by more than 1 ps,
by 9.3 ps at most at SS (``u_table_uncorrectable.value[20]``) and 5.7 ps at
FF. Sign-off times every path with these arrivals, and the final stage lists
them in ``clock_shifts.txt``.

Scan
~~~~

The 37 new flip-flops are scan flip-flops of the same size and threshold
voltage, as the flow's swap makes them. Each joins the nearest of the top's
chains that is still shorter than the balanced length (the chains' total over
four, rounded up), so the chains stay within two flip-flops of each other.
Each chain takes its new flip-flops after the flip-flop nearest their middle
whose link to the next is a plain net, in nearest-neighbour order. On build
eco 4:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Chain
     - Release 1.5
     - Added
     - Release 1.6
   * - 16
     - 1,036
     - 9
     - 1,045
   * - 17
     - 1,036
     - 9
     - 1,045
   * - 18
     - 1,036
     - 9
     - 1,045
   * - 19
     - 1,033
     - 10
     - 1,043

The scan shift test runs every chain at its length on the final netlist.

Repairs
~~~~~~~

Start cells and start nets are marked ``dont_touch`` for every repair, so
that the repairs size and buffer only the patch's own nets. The repairs run
on the patch's global routes, with the start's own extraction on every other
net, and again on extracted wires after the detailed route, until the
patch's own ends (data pins of registers on a net of the patch) hold the
hold margin of 8 ps. On build eco 1, at the level's own margin of -0.1 ps,
sign-off read the path from ``clear_acknowledge[4]`` to
``clear_request[4]`` at -3.9 ps, 7.1 ps below the flow's timer (sign-off run
eco_try1), and the margin is about 1.1 times that. On build eco 4 the
repair on global routes added 5 hold buffers, and the patch's ends then held
+23.5 ps on extracted wires, so the route stage ran no repair round.

Frozen items
------------

The ECO's configuration compares the final top with the start, release 1.5's
final DEF. The keep list and its exceptions:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kept
     - Exceptions and reason
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - None. No port changes.
   * - ``placement``
     - The old cones' cells that read nothing after the patch, which are
       removed (293 on release 1.6's build). No start cell moves.
   * - ``clock_tree``
     - The 37 new flip-flops and the new clock gate, new sinks of the
       start's leaf nets, and the gate's three leaf buffers.

The exceptions are generated from the ECO's own lists of added and removed
cells (``make eco-frozen-list``). The frozen logic, base layers and netlist
are not kept, since the patch changes them.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

Set from the counts above before the first sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Figure
     - Goal
     - Basis
   * - ``cells_added``
     - at most 936
     - 1.5 times the 624 cells planned before the isolation buffers were
       added to the plan, for the repairs' buffers
   * - ``cells_removed``
     - at most 454
     - the old cones' cells
   * - ``cells_moved``
     - 0
     - every start cell is locked
   * - ``nets_rerouted``
     - at most 3,000
     - about three times the 1,007 nets whose pins change, since the
       detailed router also reroutes neighbours of the changed nets

Rebuild on release 1.7
----------------------

Release 1.7 puts spare cells into both levels ("Spare cells for metal-only
changes") and rebuilds both, so the ECO runs again on the new top (build top
84) with the same patches, and the frozen configuration compares it with that
top's final DEF. The ECO takes no spare cell: the spare flip-flops are left
out of the registers that the patch may lack, of the sources of the scan
enable and of the clock arrivals, and the spare-cell check runs on the ECO's
final top among its own checks, so a spare cell that the ECO moved, removed
or connected fails it. The goals stay as set above, since the plan's count
of 626 cells holds for the same patch. Two stage rules changed on the new
top, each after a build that missed hold:

- A chain takes new flip-flops of one clock only after a flip-flop of that
  clock whose successor is of that clock too. On build eco 5 the nearest
  link was a ``ctl_clk`` flip-flop's, and the new ``clk`` flip-flop behind
  it missed hold at FF by 7.7 ps on a start net that the repairs may not
  touch. The new ``ctl_clk`` flip-flop ``u_control.clear_request[4]`` now
  joins chain 16 apart from the other eight.
- The route stage frees the start nets into data pins with less than 1 ps
  of hold for its hold repair. The patch's sinks move the clock of start
  registers by a few picoseconds, and on build eco 6 they took an input
  register of ``u_east2.u_r``, which top 84 met by 0.5 ps at sign-off, to
  -0.2 ps. Build eco 7 freed three nets.

Figures of build eco 7 against release 1.6:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6 (eco 4)
     - Release 1.7 (eco 7)
   * - cells added, removed, moved (flow)
     - 637, 293, 0
     - 697, 294, 0
   * - start clock pins moved by more than 1 ps, the largest move
     - 246, 9.3 ps at SS
     - 666, 9.5 ps at SS and 6.4 ps at FF
       (``u_status.u_table_corrected.value[1]``)
   * - hold at the patch's own ends (flow, extracted wires)
     - +23.5 ps
     - +15.5 ps
   * - chains 16 to 19
     - 1,045, 1,045, 1,045, 1,043
     - 1,045, 1,045, 1,045, 1,043

Sign-off reads hold at every end of the patch, not one path: ``make
check-patch-hold`` times the ECO's final netlist with sign-off's FF
parasitics and the slices' fast view in both modes, and lists every data pin
of a register or gate on a net that a cell of the patch drives, smallest
slack first. Its figures are in the ECO's run record.
