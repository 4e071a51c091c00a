Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. Each finding below
came with a concrete failing case, and the plan was corrected before the RTL
was written. A second round of cases (R2-1 to R2-6) was read from the plan and
the requirements later and worked into the specification in the same way.
The cover column names the testbench run (``+test=NAME``), model or layout
run that exercises the case. Model cases M1 to M8 are the counterexample
cases of the Protocol models document. The status of each cover is given in
the runs table and in the README's list of open items.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-1
     - A request in S2 when a fill arrives read the ways before the fill's
       write. It misses in S3, merges onto an entry whose fill has gone, and
       waits forever, and every later write queues behind it.
     - high
     - A miss merges only onto an entry whose walk-pending bit is set. The
       last fill is held in a register that S3 and new entries compare
       against.
     - ``+test=fill_race`` with model cases M2 and M3, ``+test=pmt_full``
       (a second miss beside a waiting fault, at every entry position), the
       pipeline model
   * - DR-2
     - With a full pending-miss table, three to five accepted requests in S0
       to S3 have no entry. One is lost, or S3 stalls and a shootdown can never
       drain the pipeline.
     - high
     - A request is accepted only while a table entry is reserved for it.
     - ``+test=pmt_full`` with model case M1, the pipeline model
   * - DR-3
     - One count per epoch: a post-flip response of another ID is counted
       against the old epoch and ends the shootdown while an old read still
       runs.
     - high
     - At the flip, the outstanding count of each ID and direction is copied
       and counted down on that ID's responses.
     - ``+test=shootdown`` with out-of-order fabric responses and model case
       M4, message model
   * - DR-4
     - Fill writes broadcast to every slice take lookup slots in all four,
       and one lost slot in 64 cycles drops 32 bytes per cycle to 31.5.
     - medium
     - A slice writes only pages that its own entries waited for.
       Throughput is measured over steady-state hits.
     - ``+test=workload``, ``FIGURE hit_bytes_per_cycle`` with other slices
       missing
   * - DR-5
     - A core reset stopped the control clock, so the control domain's
       synchronous reset never acted, and the west ready was still high at the
       edge where the reset first acts.
     - high
     - ``ctl_clk`` runs through every reset, and every ready and valid output
       is gated by its domain's synchronized reset.
     - ``+test=resets``
   * - DR-6
     - One fault code for a group of four: a 2-bit error in one entry either
       faults a mapped neighbour or is translated from corrupt bits.
     - high
     - Each page of the broadcast group has its own status, and only valid
       entries are written into a way.
     - ``+test=ecc``
   * - DR-7
     - A control reset during a shootdown clears its status, and the old
       shootdown's done is taken for the next one.
     - high
     - Busy, start toggle and done toggle are core registers that a control
       reset does not clear.
     - ``+test=shootdown``, step "DR-7 and R2-6, control reset while
       draining" (see R2-6)
   * - DR-8
     - The control clock's phase was set by each core reset, so half of all
       resets put it a ``clk`` cycle away from the control master's clock.
     - high
     - ``clk_div_phase`` gives the SoC divider's phase at the boundary and
       enables the clock gate.
     - ``+test=resets`` (release in both phases, master on its own divided
       clock)
   * - DR-9
     - With the SRAM row against one edge, about 1,700 channel wires crossed
       it on M6 alone, against about 1,700 usable tracks, and 840 wires passed
       the way SRAMs in the slice on 656 tracks.
     - high
     - The row stands in the middle of the die's height with the channels
       around it, M6 over it free of straps, and the way SRAMs against a slice
       edge.
     - first global route of each level and its congestion map (runs table)
   * - DR-10
     - Boundary registers sat on the top's tree and on the slice's own, so a
       stock tree put the slice's registers 50 to 85 ps late at FF and failed
       hold at the boundary.
     - high
     - An insertion target per corner for the slice, an early branch from the
       top to each slice's clock pin, and flat timing at SS and FF.
     - flat timing script at SS and FF on the final netlists and sign-off
       parasitics (``make check-own CHECK_STAGE=final``); it passes on layout
       top 11, with 3.8 ps of hold into the slices at FF as the least slack
   * - DR-11
     - The locked cell ceiling of 50,000 admits a 75,000-cell slice.
     - medium
     - Not changed. The figure is a ceiling on the synthesized netlist. The
       planned size is held by ``PMT_DEPTH`` and by the count against 25,000
       and 12,000 recorded at every synthesis.
     - cell counts in the runs table
   * - DR-12
     - The throughput goal of 31.5 bytes per cycle relaxed the required 32.
     - medium
     - The goal is 32.0 per slice and direction over a steady-state window.
     - ``+test=workload``
   * - DR-13
     - The instance budgets left out port buffers, register slices and hold
       buffers, so the placed total could reach 134,000.
     - medium
     - Counts are taken as placed without fill, decap and tap cells, and the
       plan's estimates are corrected after the first placement.
     - placed counts in the runs table
   * - R2-1
     - Every sandbox needs page 0, but with the leaf entry equal to
       ``vpn[7:0]`` only 32 sandboxes can map it, one per table.
     - high
     - The directory entry carries a 6-bit offset that is XORed into
       ``vpn[7:2]``, and a leaf entry of another program ID reads as
       unmapped.
     - ``+test=shared_tables``
   * - R2-2
     - With one register between ``clk_div_phase`` and the gate's latch,
       ``ctl_clk`` rose one ``clk`` cycle after the SoC's AXI4-Lite clock.
     - high
     - Two registers, one whole AXI4-Lite period, so the edges coincide.
     - ``+test=resets`` (control master on its own divided clock)
   * - R2-3
     - A hit with the same ID can issue and be answered before an earlier
       faulted request, so its OKAY overtakes the SLVERR.
     - high
     - A faulted request, hit or miss, stays in the pending-miss table until
       its local response has been accepted, so later requests of its order
       class wait behind it.
     - ``+test=ordering`` with model cases M7 and M8
   * - R2-4
     - A fill that arrives just before a shootdown can be written into a way
       after the scan passed its set, or answer a request after the flip from
       the held fill.
     - high
     - Before the flip the slice performs its queued way writes and clears
       the held fill. Entries whose status is not valid are never held.
     - ``+test=shootdown`` with model cases M5 and M6, pipeline model, and
       the lookup checks that the project's own bench runs bind into every
       slice (no way write is queued while the slice scans or a scan write
       is pending), with the case ``make tb-checks-bad`` on which they must
       fire
   * - R2-5
     - An asynchronous assertion of the control reset reaches the control
       registers inside their setup window, and a half-cleared table command
       is taken by the running core.
     - high
     - Both synchronizers assert and release through two registers without
       asynchronous clear.
     - ``+test=resets`` (control reset alone, in mid-traffic)
   * - R2-6
     - A control reset while a shootdown waits for an older write clears
       its status, and its done is then taken for the next shootdown,
       whose scan never ran. A done flag or toggle that the reset cleared
       would read as complete after one parity of the shootdown count and
       as busy forever after the other.
     - high
     - As DR-7. Software takes a shootdown as complete only when pending
       and busy are 0 and the two toggles are equal, and all three are core
       registers.
     - ``+test=shootdown``, step "DR-7 and R2-6, control reset while
       draining": a write held by the fabric keeps a shootdown draining
       through a control reset, and a second shootdown started after the
       reset must wait, scan and invalidate its pages. The step runs twice,
       with the reset after an odd and after an even number of completed
       shootdowns, and fails unless both occur. A start toggle cleared by
       the reset passed the one-round step and fails the second round
       (run record "Control reset during a shootdown, at both parities").
