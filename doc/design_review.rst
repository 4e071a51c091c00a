Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. Each finding below
came with a concrete failing case, and the plan was corrected before the RTL
was written. A second round of cases (R2-1 to R2-6) was read from the plan and
the requirements later and worked into the specification in the same way.
A third round (R3-1 to R3-10) worked concrete cases through the floorplan at
the 52% outline, the section of that name in the top's physical plan, on the
build of run top 13, after that run and before the layouts of runs top 15
and 16 were built.
A fourth round (R4-1 to R4-9) read the section Clock gates of the top's
physical plan, with only the specification and that plan, after runs top 32
to 34 and before the layouts from run top 35 on.
R5-1 to R5-7 are the seven findings from reading release 1.3 that opened the
work on release 1.4 (hold and repeater recovery); each cover names the run
record that answers it. R6-1 to R6-6 are the six findings from reading
release 1.4 that opened the work on release 1.5 (the top's global-route
estimate and its placement loss). E-1 to E-9 are the findings of a review of
the ECO plan of release 1.6 (the FAULT_COUNT register), read with the
requirements, the plan and its patches by a reviewer who had no part in it,
after the first builds of the ECO (eco 1 and eco 3) and before build eco 4.
S-1 to S-10 are the findings of a review of the spare-cell plan of release 1.7
("Spare cells for metal-only changes"), read with the specification and the
interface specification only, by a reviewer who had no part in the plan,
after the first builds with spare cells (L55 and L56).
M-1 to M-17 are the findings of a review of the plan of the metal-only change
of release 1.8 ("Metal-only change: SLVERR at unmapped control offsets"),
read with the specification, the interface specification and the spare plan
only, by a reviewer who had no part in the plan, after builds us 1 and us 2
and before build us 4. The reviewer evaluated the plan's gate equations over
all 1,024 word addresses and found no functional error in them.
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
     - ``ctl_clk`` runs through every reset while ``clk_div_phase`` toggles,
       which the integration notes require, and every ready and valid output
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
   * - R3-1
     - The register slices of ports 1 and 2 do not fit in the 10.9-um west
       column: placement put ``u_east1`` and ``u_east2`` in the strips, 20 to
       40 um off their slices' channel bands, and the column was already 49%
       full (82% with both, against a density of 60%).
     - medium
     - The register slices stay in the strips. Only the handshake gates
       between a crossing port's ready pin and its slice's ready pin go to
       the west column at the slice pin's height after global placement,
       and the table of columns says what the column holds.
     - Runs top 15 and 16 (placement log: 15 and 13 handshake cells moved
       beside ``u_slice1`` and ``u_slice2``)
   * - R3-2
     - The ready paths pass through the east register slices without a
       register, and with the ready gates in the strips they ran 245 um
       between pins 130 um apart: ``m2_axi_arready`` to ``u_slice2`` missed
       by 21.5 ps at SS on the flow's extraction.
     - high
     - The gates moved beside the slices (R3-1), with no RTL change. The
       registered ready that the review proposed stays unused.
     - Run top 16, final stage and sign-off's slack check
   * - R3-3
     - The scan paths between the north scan ports and the scan pins of
       slices 2 and 3 missed their half-cycle budgets by up to 21.5 ps: the
       slice's clock-to-scan-out arc took 447 ps, and the ports stood over
       slice 0, so all 40 scan nets ran through the 1.2 um above it.
     - high
     - The scan, clock, reset and test ports stand over the west column,
       and each slice chain starts and ends at the flip-flops nearest its
       ports, which took the arc to 338 ps.
     - Run top 16, final stage, sign-off's slack check, and the scan shift
       check of every chain
   * - R3-4
     - The step that buffers an early slice clock pin read a register mean
       of 0.0 ps, took a negative target and added no buffer, and did not
       fail; the slices' registers were 5 to 18 ps early.
     - medium
     - The step runs after the constraints are read again with the tree
       built, reads the mean there, and stops the stage with an error when
       the mean is not above the slice's insertion delay.
     - Runs top 15 and 16 (tree log: each slice pin against its target)
   * - R3-5
     - The plan counted M6 at 12.5 tracks a um over the row and eight strap
       pairs; the kit's M6 gives 15.6 (2,603 over the row) and seven pairs
       cross it, and slice 1's band used 95 to 101% of the tracks at the
       directory's edge.
     - low
     - The section was corrected. The router's 5% cut on M6 stands on the
       measured route, which ended with no violation.
     - Run top 13, route stage
   * - R3-6
     - The west and east columns route at the router's capacity, 70% and
       72% of their raw vertical tracks, with nothing left for an ECO.
     - low
     - No change: the fixes of R3-2 and R3-3 add no wire along either
       column.
     - Runs top 13 and 16, route stage, no router violation
   * - R3-7
     - The correlation scripts routed with the 25% cut on every layer and
       left out the 5% on M6, and the fit missed its target (63.2%).
     - medium
     - One procedure of the flow library applies the level's cuts wherever a
       global route runs. The tree's wires run on M4 and M5. The fit target
       is still missed on the outline layouts and stands in the open items.
     - Correlation records of run top 16
   * - R3-8
     - Holds: pin density on every edge is at most 42% of a layer's tracks,
       and the strips have room for the channels of slices 0 and 3.
     - none
     - None.
     - Run top 13, floorplan and route stages
   * - R3-9
     - Holds, by reasoning: the plan adds no register, so a hit takes 6
       cycles and R and B 3.
     - none
     - None.
     - Sign-off's bench on run top 16 (hit and response latency figures)
   * - R3-10
     - Holds within the top's 2.0% share by estimate (5.5 mV at the row);
       no drop had been analysed on run top 13.
     - medium
     - The flow's analysis of the builds that led to run top 16 found the
       west column's cells at 2.0 to 2.6%, fed
       by M6 only at the row's strap pairs. The column now has a pair every
       10.8 um beside the row.
     - ``make power-top`` and sign-off's IR check on run top 16
   * - R4-1
     - The model of the tree at placement sets each gate's advance as a
       clock latency on its clock pin. An ideal clock's latency passes on to
       every pin behind it, so the 262 registers below ``u_east2.u_r``'s gate
       would be clocked 115 ps early as well, and the enable check would
       see no advance.
     - high
     - Confirmed by a probe on release 1.1's placement (a register below
       the gate read 100 ps early). Each register below a gate now gets a
       latency of 0 of its own. Runs L27 to L29 and top 32 to 34 were made
       before the fix.
     - Runs L30 on and top 35 on (placement log: gates advanced); the probe
       in the run record "Top 45: release 1.2"
   * - R4-2
     - A gate whose registers lie on both sides of the SRAM row has its
       median inside the row. The branch must go round the row on M4 and
       M5, and nothing acts on a branch over the bound.
     - high
     - Partly. The legalizer puts such a gate beside the row, and the tables
       of every stage give each gate's distance from the median, its levels
       and its branch. Gates are not split (RTL frozen, and a copied gate
       was not paired by the equivalence run). The gates over the bound and
       their enables' slack are listed in the run record and the open items.
     - Runs top 39 and 40, ``cts/clock_gates.txt`` and
       ``final/clock_gates.txt``; sign-off's slack check
   * - R4-3
     - The median follows the majority of the registers, while the branch
       is set by the farthest ones: 200 registers north and 62 south put the
       median 167 um from the 62.
     - medium
     - Not changed: the median keeps the gate among most of its registers
       and off the row. The spread and the branch are in the tables.
     - Runs top 39 and 40, ``cts/clock_gates.txt``
   * - R4-4
     - The bound's arithmetic gives +16 ps for ``u_east2.u_r`` on release
       1.1, where the flow read +1.8 and sign-off -15.9 ps: 32 ps off.
     - medium
     - The flow now extracts as sign-off does and reads the constraints
       again on its parasitics (15.6 and 3.5 ps of the 32). The bound was
       lowered from 150 to 140 ps.
     - Probe on release 1.1 (the router's timer on sign-off's parasitics:
       -16.6 ps); runs top 39 and 40, ``final/port_references.txt``
   * - R4-5
     - Moving the gate to its registers lengthens its enable by up to the
       186 um that it moves; with a branch of 150 ps the enable may take only
       261 ps.
     - medium
     - The tables give each enable's worst setup slack and where its path
       starts, at every stage from the tree on.
     - Runs top 39 and 40, ``final/clock_gates.txt``; sign-off's slack
       check
   * - R4-6
     - The model plans each branch from the register count alone, 115 ps for
       ``u_east2.u_r``, where the tree gave it 150 to 229 ps.
     - medium
     - Not changed: the plan's figures stand, and the loss that this leaves
       to the tree is in the stage margins record.
     - Run record "Stage margins of both levels"
   * - R4-7
     - The placement margin was set on losses that the model now charges,
       and the added 25 ps of skew is counted twice.
     - medium
     - The margins were set again from the losses of runs with the model.
     - Run record "Stage margins of both levels"
   * - R4-8
     - The gate of ``ctl_clk`` can't meet the bound once the control
       block's gates stand below it, and needn't.
     - low
     - The gate of ``ctl_clk`` is exempt from the bound and from the model.
     - Runs top 39 and 40, ``final/clock_gates.txt``
   * - R4-9
     - The tables give SS only, so a gate's shift at FF goes unseen.
     - low
     - The tables give SS and FF.
     - Runs top 39 and 40
   * - R5-1
     - The records placed the hold buffers by cause (release 1.1 build), and
       no release acted on these causes.
     - medium
     - ``make hold-account`` classes every hold buffer of both final
       databases by cause and reads the hold that each class needs at FF
       once all are taken out, in both modes; on release 1.3 only 466 of the
       top's 4,128 buffered pins and 969 of the slice's 3,653 missed hold
       without them.
     - Run record "Hold buffers and repeaters of both levels" (release 1.3
       and 1.4 accounts)
   * - R5-2
     - Chain links run from one flip-flop's QN straight to the next one's SI,
       stitched without regard to the clock tree, so a link whose capture
       clock comes later needs hold buffers.
     - medium
     - Confirmed in part: every buffered chain link ran between two clock
       leaves (1,148 of 5,179, run L43; none of the 3,234 within a leaf), but
       the margins, not the order, put most of them there. The tree stage
       now orders each chain leaf by leaf before any repair (533 links
       between leaves in the slice, 319 in the top's own chains).
     - Runs L44, L45 and top 62 on; the recording run's scan shift through
       every chain
   * - R5-3
     - The slice pads its inputs for a minimum delay of 0 and the top pads
       the same paths again in front of the slice pins.
     - medium
     - The slice's east inputs and reset take the top's earliest arrival at
       FF less 10 ps (slice plan, Minimum input delays); ``s_axi`` and
       ``scan_in`` arrive before the slice registers' clock and keep 0. The
       top's 2,559 buffers in front of slice pins on release 1.3 fed pins
       none of which missed hold without them: its margins, not the
       boundary, had put them there.
     - Run L43; boundary table of the hold account; the recording run's
       flat check at FF
   * - R5-4
     - Hold margins of 5 to 15 ps sit on top of the uncertainty and the
       derates, set from no measured loss.
     - high
     - Every hold repair takes -0.1 ps and reads each clock's hold
       uncertainty 0.2 ps higher, and the last repair of each level runs
       again after routing where an end is still short. The margin table
       has a hold column with its rule; the kit's hold cells are freed for
       hold repair alone.
     - Runs L39 to L42 and top 59 to 62; run record "Stage margins of both
       levels"
   * - R5-5
     - The top's placement margin (70 ps) was set from one build while the
       loss spread from 61.6 to 90.7 ps.
     - medium
     - Set to 122 ps from three builds of the new flow (106.3 to 121.6 ps);
       at 122 the loss spread from 53.1 to 151.1 ps over the same three
       slice views, so the margin still misses on some builds and stays
       open.
     - Runs top 66 and 68 to 72; run record "Stage margins of both levels"
   * - R5-6
     - Setup repair buffers are the second class, most of them repeaters on
       the channels that cross the die.
     - low
     - Classed by net in the hold account (6,014 in the top on release 1.3,
       2,918 of them from a port or slice output into the top's logic, 26
       on channels between boundary pins alone). Their layers were not read,
       and no layer range was changed.
     - Run record "Hold buffers and repeaters of both levels" (Not done)
   * - R5-7
     - ``u_east2.u_w``'s gate is the next port-fed gate at risk (161 ps on
       run top 55).
     - medium
     - Tree clusters up to 60 um; the branch still depends on how the tree
       splits its 186 um span (99.6 to 150.9 ps over six builds, one over
       140), and release 1.4's build gives it 102.1 ps. Regions for its
       registers failed on setup (runs top 65 and 67).
     - Runs top 62 to 72, ``final/clock_gates.txt``
   * - R6-1
     - The top's misfit is not in the per-layer values: the records read
       89.0% with the platform's values and 88.7% with the fitted ones.
     - medium
     - Confirmed once the reading was corrected (R6-5): 94.8% with either
       set on release 1.4's route netlist. The estimates now follow the
       extraction rules, which read the same netlist at 96.7%.
     - Run record "Top 75 to 83: the top's global-route estimate against
       extraction"; the correlation record of the top
   * - R6-2
     - Eight of the ten worst endpoints are port 2 outputs, and the records
       name the clock as their main part: the estimate puts the launch
       registers' clock 13.5 to 52.6 ps late and the budget's reference
       register 18.3 ps early.
     - medium
     - Not confirmed. The records took the launch time at the register's
       output, so the clock-to-output delay counted as clock, and their
       extracted reading read the budgets before the wires. Timed at the
       clock pins, the estimate reads all 4,156 clock pins 8.4 ps late with
       a spread of 3.2 ps, and 13 of the 104 endpoints outside 30 ps have
       the clock as their larger part. The records now time the launch at
       the clock pin.
     - ``make clock-estimate`` on release 1.4's build; run record "Top 75 to
       83: the top's global-route estimate against extraction"
   * - R6-3
     - The placement repair ends at +34 to +50 ps whatever its margin, the
       tree's first global route reads -18.8 to -105.4 ps, and the stages
       from the tree to the route are judged on a pessimistic clock
       estimate.
     - medium
     - Not confirmed as the cause. With the estimates on the extraction
       rules (clock pins 1.0 ps late, spread 2.9 ps) the loss still spread
       from 53 to 146 ps over nine builds. It arises when the tree is built
       (the placement estimate with the real tree already reads up to
       166 ps below the placement's end), on a few paths whose clocks the
       tree draws late or early, and no margin holds it. The margin stays
       at 70 ps; 143 ps, set from three builds, missed setup by 38.2 ps.
     - Runs top 75 to 83; run record "Stage margins of both levels"
   * - R6-4
     - The data part misses on long nets: ``u_slice3/fill_flip[2]`` is
       69.6 ps pessimistic over 267 um of wire.
     - medium
     - Confirmed: 84 of the 104 endpoints outside 30 ps have a net of 50 um
       or more and the data part as their larger part. The estimate gives
       such nets 12 to 41% more capacitance than extraction where small
       buffers drive them at high slew. The rules leave 63 of them outside
       on the same netlist. No change was made to the nets themselves.
     - Run record "Top 75 to 83: the top's global-route estimate against
       extraction"
   * - R6-5
     - One build gives three readings of the fit (88.7%, 94.8% and 89.3%)
       that the records do not explain.
     - high
     - Confirmed and mended: the records read the constraints before the
       extracted wires, so the port budgets counted from another register
       than sign-off's. Corrected, the route netlist reads 94.8%, as the
       final stage did, and the final netlist 95.1%. The hand-off views'
       SDC had the same fault and is mended too.
     - Run record "Top 75 to 83: the top's global-route estimate against
       extraction"; the correlation records of both levels
   * - R6-6
     - The slice signs off with +0.4 ps of setup, and its placement, global
       route and route margins miss by 0.1 to 3.2 ps where the same stages
       move by up to 12 ps between builds.
     - medium
     - Confirmed: three builds of the slice's flow at margin steps of 0, 4
       and 8 ps lost 4.6, 22.5 and 6.0 ps at placement, and the global
       route lost 3.2 ps on one and gained 7.1 and 5.6 ps on the others,
       so no margin holds the spread. A slice built with the estimates on
       the rules ended at +17.6 ps, but the top missed setup on its views in
       three builds, so the slice keeps release 1.4's flow and layout.
     - Runs L48 to L53; run record "Stage margins of both levels"
   * - E-1
     - A control reset that acts at the edge at which a clearing write is
       made keeps its B low, but the core still clears the counter, which
       the plan's rule (reset stops the write and its clear, or comes after
       both) denies.
     - high
     - The specification is corrected, not the frozen logic: a reset that
       holds the port's outputs at 0 from that edge keeps the B at 0 while
       the clear acts, and software reads a counter again after a control
       reset. The same holds for every counter and ``FAULT_INFO``.
     - ``+test=fault_count`` (44 control resets swept over the clear, all
       three outcomes met); "Functional ECO: the FAULT_COUNT register",
       section Specification change
   * - E-2
     - Every new ``clk`` register took the clock leaf of one start gate,
       since the clock partner was chosen once per clock net.
     - medium
     - Mended: each new register and gate takes the leaf of the nearest
       start register or gate of its kind on its clock.
     - Build eco 4 (patch stage log); run record "ECO fault_count: the
       FAULT_COUNT register on the frozen top"
   * - E-3
     - New sinks on the start's leaf nets move the clock of start registers
       (up to 10 ps at 173 of them), and the frozen check cannot see it.
     - medium
     - Partly mended by E-2. The move is recorded at every start clock pin:
       on build eco 4, 246 pins move by more than 1 ps, 9.3 ps at most at
       SS. Sign-off times every path with it.
     - Final stage's ``clock_shifts.txt``; sign-off slack of the ECO
   * - E-4
     - The 5 ps hold margin was never checked on extracted wires, and is
       below the 7.1 ps that sign-off read under the flow on one new path.
     - medium
     - Mended: the route stage repairs until the patch's own ends hold
       8 ps, about 1.1 times the measured loss. Not added to the stage
       margin check, whose windows are set for the base flow's stages.
     - Build eco 4: +23.5 ps at the patch's ends; sign-off hold of the ECO
   * - E-5
     - The register is specified on the slices' internal
       ``stat_fault_valid`` pulse only, and "requests answered with a fault"
       could include fabric error responses.
     - medium
     - Mended: a counted fault is a request that a slice answers itself,
       once, fabric errors are not counted, and a fault is counted at the
       latest one edge after its response's first R beat or B.
     - ``+test=fault_count`` (checks at the ports, and the bound checker of
       the project's own runs)
   * - E-6
     - The specification ordered control reads and writes by their
       handshakes, but a write taken behind a waiting B is made later.
     - medium
     - Mended in the specification: reads and writes take effect in the
       order in which they are made. The RTL is unchanged.
     - No directed test holds a write behind a waiting B. The bound checker
       that the project's own runs of ``+test=fault_count`` bind into the
       top takes each write as made once no B waits.
   * - E-7
     - The plan's row for a clear that meets faults named the edge at which
       the clear acts, not the one whose faults it keeps.
     - low
     - Mended in the plan.
     - "Functional ECO: the FAULT_COUNT register", section Specification
       change
   * - E-8
     - The new flip-flops all joined chains 16 and 17 (1,065 and 1,044
       against 1,036 and 1,033), a spread of 32 where the scan targets keep
       chains balanced.
     - low
     - Mended: each chain takes new flip-flops up to the balanced length,
       1,045, 1,045, 1,045 and 1,043 on build eco 4.
     - Scan shift of the ECO's final netlist (own checks)
   * - E-9
     - Some figures of the plan named no run, one effect was given as
       28 ps and 57 ps, and the planned cells left out the isolation
       buffers.
     - low
     - Mended: figures name their builds, the effect is 56.7 ps, and the
       plan counts 626 cells.
     - "Functional ECO: the FAULT_COUNT register"
   * - S-1
     - The plan's one-cycle delay put CLK on the nearest leaf, which in the
       top's control region can be the other clock or another gate, and gave
       the delayed signal no reset, so it would leave reset unknown.
     - high
     - Mended in the plan: D comes from a NAND2 of the term and the domain's
       synchronized reset, and CLK from a leaf of the clock and gate of the
       register that the delay aligns with.
     - Not run: a trial change is left to the release that makes the first
       metal-only change.
   * - S-2
     - Both ties were tie-low cells, so no group offered a logic 1, which a
       partly used NAND2, AND2 or AO22 needs, and a tie net of 13 to 15
       pins could not be cut at one pin safely.
     - high
     - Mended: ``tie1`` is a TIEHIx1 holding 18 inputs high, and the plan
       has a change reroute every tie net that it takes a pin from.
     - The spare-cell check (each input on its own tie net, each tie net
       driven by its own tie cell), CI and own checks
   * - S-3
     - The group had no XOR2 or XNOR2, which a corrected compare needs per
       bit, and its two INVs served five of the six recipes.
     - high
     - Mended: the group holds an XOR2x1, an XNOR2x1 and four INVx2 (18
       cells, 1.925 um2). A second flip-flop per group was not added.
     - The spare-cell check (the plan's list in every group)
   * - S-4
     - Linking a taken flip-flop into a chain in metal lengthens it and
       inverts every later bit, so the plan's claim of unchanged chains would
       not hold after the first change.
     - medium
     - Mended in the plan: a taken flip-flop stays off the chains, and the
       change loses one register's test coverage.
     - Scan shift of both final netlists (own checks)
   * - S-5
     - The 20.8 ps figure counts one leg of M2 against a spare placed beside
       the logic, and leaves out detours, vias and the return leg.
     - medium
     - Mended in the plan: the figure's scope is stated, every change is
       timed at sign-off, and a change short of slack takes an INV pair as a
       buffer. LVT spares were not added.
     - The check prints the figure from the SS Liberty; no trial change
   * - S-6
     - The plan's pitches were not the cells of its boxes, and the 15 um
       limit was not derived from them.
     - medium
     - Mended: the plan gives each grid's cell and derives the bound (18.5
       and 18.9 um for the control boxes), against which the closing builds
       meet 15 um.
     - The spare-cell check (distance per class, groups per region)
   * - S-7
     - The pending-miss class named the outstanding counters and left out
       the pending-miss table, and the walk pipeline had only the base grid.
     - medium
     - Mended: ``u_pmt`` and ``u_fill`` form the pending-miss class, the
       counters join the control class, and a grid along the SRAM row's
       south edge serves the walk pipeline. The lookup, way-write, issue and
       response logic rely on the base grid.
     - The spare-cell check
   * - S-8
     - The plan left open whether both equivalence checks take the spare
       registers, and gave no record of used cells after a change.
     - medium
     - Mended: sign-off's equivalence passed with the spares and no
       setting, and the plan has a change record which cells it took.
     - Sign-off's ``equiv`` and the project's equivalence runs of both
       levels
   * - S-9
     - Several statements were false or unsupported: every register reset
       through D (the control gate's enable registers have no reset), the
       utilization stayed at 52%, and a 9.3 ps figure came from a change
       that was not metal-only.
     - low
     - Mended in the plan.
     - "Spare cells for metal-only changes"
   * - S-10
     - Groups fixed in the first rows behind the pins push edge registers
       inward, and points that found no run were dropped without notice.
     - low
     - The floorplan stage now names every point that found no run outside
       a macro or its halo. No keep-out band behind the pins was added;
       port timing is judged by sign-off's port budgets.
     - Floorplan stage log; sign-off's timing of both levels
   * - M-1
     - The taken flip-flops keep their spare names, so equivalence has no
       named pair for ``write_okay`` and ``read_okay`` and could leave
       ``ctl_axi_bresp[1]``, ``ctl_axi_rresp[1]`` and ``ctl_axi_rdata[1:0]``
       unproved.
     - medium
     - No setting needed: sign-off's equivalence matched both registers
       without one (each flop stores the RTL register's value, QN gives its
       complement). The plan says so.
     - Sign-off's ``equiv`` on build us 2 (run us_try1) and on us 4, and the
       project's own equivalence (``make equiv-eco ECO=unmapped_slverr``)
   * - M-2
     - The plan's whole-top timing cited a partial sign-off run without
       saying on which build.
     - medium
     - Mended: each figure names its build and run; run us_try1 read build
       us 2, and the whole sign-off run read build us 4, which has the same
       change timing.
     - "Metal-only change: SLVERR at unmapped control offsets", section
       Timing; the change's run record
   * - M-3
     - The base layers and the set of masks that may change were not
       defined, and the GDS comparison could not fail.
     - medium
     - Mended: the plan defines the base layers as the cells' own layers
       (M1 pins and rails included), and the GDS comparison fails where a
       cell's placement or layout differs. The routing layers M1 to M7 and
       V1 to V6 may all differ.
     - ``make eco-mask-layers ECO=unmapped_slverr`` (13 layers differ, base
       layers the same) and ``make check-mask-layers-bad`` (fails on two tops
       whose cells differ)
   * - M-4
     - No metal-only answer to an antenna violation on the change's longer
       nets; a diode repair would add cells.
     - medium
     - The kit holds no antenna rules, so nothing can be judged; the plan
       says so, and no antenna repair runs in the change's stages.
     - Sign-off's ``antenna`` (N/A: the kit has no antenna rules)
   * - M-5
     - Counting partial groups hides that no NAND2, NOR2 or AND2 is left in
       the three groups nearest the control port; without them the control
       region holds 10 groups (least 13) and ``read_address[4]`` lies
       24.7 um from a full group.
     - medium
     - The spare check counts partial groups, as the spare plan leaves the
       taken cells out and not their groups, and prints every figure without
       them beside it. The plan lists the cells left and names the nearest
       full groups (12 to 14, 13.8 um south) for a second change.
     - ``make check-spares`` in the ECO's own checks; "Metal-only change:
       SLVERR at unmapped control offsets", section Base layers and masks
   * - M-6
     - The plan gave no ``ID`` of the earlier tops, so it could not show that
       0x4B4D0002 tells the revisions apart.
     - medium
     - Mended: a table of ``ID`` and control-port behaviour by top. The base
       and the FAULT_COUNT top both read 0x4B4D0001, so ``ID`` tells only the
       metal revision apart, as the plan now says.
     - ``+test=unmapped_slverr`` (``ID`` 0x4B4D0002, and 0x4B4D0001 on the
       FAULT_COUNT copy in ``make eco-tb-bad ECO=unmapped_slverr``)
   * - M-7
     - The test left out a read held behind a waiting R, the core reset on
       its own, and unmapped writes with a zero or partial strobe.
     - medium
     - The bench patch has the held read and strobe 0 writes. The core reset
       on its own is not in the new test.
     - ``+test=unmapped_slverr``; the core reset alone: not covered by this
       test
   * - M-8
     - ``write_fire`` is named by one pin of a three-input product, which a
       partial product would pass too.
     - low
     - No change: a wrong tap changes the write flop's next state, which
       equivalence with the patched RTL proves.
     - Sign-off's ``equiv``; ``+test=unmapped_slverr`` (writes held behind a
       waiting B)
   * - M-9
     - The ``ID`` term is right only if the read data's gate opens where a
       read is made or in reset.
     - low
     - Mended in the plan, which gives the enable ``~rst_n | read_fire``.
     - Sign-off's ``equiv``
   * - M-10
     - The reviewer counts 67 changed nets against the plan's 66, and the
       goal of 100 leaves one net of the half-again allowance.
     - low
     - The 66 are the patch stage's count, the TIELO's net included; sign-off
       measured 68 nets rerouted, within the goal of 100, which stays as it
       was set before the first run.
     - Sign-off's ``frozen`` and ``goals`` (68 of at most 100)
   * - M-11
     - The first patch's hold miss was at a port-fed sink of the loaded leaf,
       which the change's hold check does not read, and the leaf rule's
       10 ps was not derived.
     - low
     - The plan derives the 10 ps from the first patch's loss. Sign-off times
       every sink of the loaded leaves in both modes. The leaves' slew before
       and after was not reported.
     - Sign-off's ``slack`` (hold +1.9 ps at the top, unchanged)
   * - M-12
     - The loss of test coverage is larger than one register: the decode
       cones that reach only the flops go too, and both outputs toggle during
       shift.
     - low
     - Mended in the plan, which lists the cells lost and says that the
       tester must mask ``ctl_axi_bresp[1]`` and ``ctl_axi_rresp[1]``.
     - "Metal-only change: SLVERR at unmapped control offsets", section
       Functions and spare groups
   * - M-13
     - The port buffers were named, not found by the port they drive.
     - low
     - The stage finds each as the driver of its port; the plan now says
       which drives which.
     - The change's patch stage log
   * - M-14
     - The clock's mean arrival behind the output budgets, and the read
       data ends' slack before the change, are not given.
     - low
     - Not mended: sign-off's own timing reads the budgets; the ends' slack
       after the change is in the plan.
     - Sign-off's ``slack`` and ``sdc``
   * - M-15
     - Hand-off views and the spare list of the metal revision were not
       mentioned.
     - low
     - Mended: the integration notes give the revision's views, its spare
       list with the taken cells, and the mask layers.
     - ``make eco-views ECO=unmapped_slverr``; the integration notes,
       section Release 1.8
   * - M-16
     - "Every offset above 0x058" includes bytes 0x059 to 0x05B, which
       decode to ``INJECT_CTRL``.
     - low
     - Mended: the plan gives the unmapped words by byte range.
     - ``+test=unmapped_slverr`` (every register with bits 1 to 0 set)
   * - M-17
     - The spare plan names the high tie's net ``spare_NN_low1``.
     - low
     - Kept: renaming it would change the base levels' DEFs, which must stay
       those of release 1.7; the spare plan says that ``low1`` is the
       TIEHI's net.
     - "Spare cells for metal-only changes", section The group
