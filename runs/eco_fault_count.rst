ECO fault_count: the FAULT_COUNT register on the frozen top
===========================================================

Release 1.6 adds the FAULT_COUNT register to the signed-off top of release
1.5 (layouts L48 and top 76) as a scripted ECO on its routed database, as
the document "Functional ECO: the FAULT_COUNT register" describes. This
record gives the builds that led to the stage scripts of ``flow/eco/``, the
sign-off readings of each, and the figures of the last build against release
1.5. Builds eco 1 to eco 4 ran in the working
tree on the build of release 1.5's comparison run (a fresh clone of
5b859ff), whose final top DEF has the SHA-256 sum 9094b3ff...5f7e. The
sign-off runs named below were partial runs with their own output folders
(``eco_try1`` to ``eco_try4``). The release's recording and comparison runs
are in the section Release 1.6 below.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Cells added, removed
     - Setup, hold (ps)
     - Reading
   * - eco 1
     - the first stage scripts: cones copied, old cones swept, start cells
       locked, scan into the nearest chains, the gate's leaf buffers, the
       level's own hold margin of -0.1 ps
     - 634, 293
     - +13.9, -3.9
     - sign-off (frozen and slack, ``eco_try1``)
   * - eco 2
     - hold margin 10 ps in the patch's repair
     - 931, 293
     - +4.9, +1.1
     - the flow's extraction; 299 hold buffers, not signed off
   * - eco 3
     - hold margin 5 ps
     - 719, 293
     - +13.7, +1.3
     - sign-off (frozen and slack, ``eco_try2``)
   * - eco 4
     - the review's findings: clock leaves per register, balanced chains,
       every start net frozen, the route stage's hold check on the patch's
       ends at 8 ps, escaped register names
     - 637, 293
     - +13.7, +1.3
     - sign-off of every group but the bench groups (``eco_try4``)

Build eco 1's new path from ``u_status.clear_acknowledge[4]`` to
``u_control.clear_request[4]`` read +3.2 ps in the flow and -3.9 ps at
sign-off:

::

    fail hold/func/FF: -0.003923 ns (at least 0), u_status.clear_acknowledge[4]$_DFF_P_/QN
      to u_control.clear_request[4]$_DFF_P_/D; 2 of 12039 endpoints miss

Both of its registers sat on the leaf of a clock gate, whose clock arrives
early, because the clock partner of every new ``clk`` register had been
chosen once for the whole clock net. A margin of 10 ps cured the path with
299 hold buffers and 5 ps with 87. The review then found the cause (finding
E-2 in the design review table). On build eco 4 each new register takes the
leaf of the nearest start register of its kind. The repair on global routes
adds 5 hold buffers, the patch's ends then hold +23.5 ps on extracted wires,
and the 8 ps margin of the route stage is met without a repair round.

Build eco 3's sign-off run could not read the new registers' parasitics:

::

    error run: the parasitics do not fit the layout (net u_status.u_fault_count.value\[0\]$_DFF_P_ not found)
    fail SS: 101 of 30469 loaded nets have no or partial parasitics (unrouted or open?)

The database names a register read from a netlist with its bit brackets
escaped (``clear_acknowledge\[3\]``), and the patch had created the new ones
with plain brackets, which the extraction's SPEF escapes again. Build eco 4
creates them as the netlist reader does, and power, IR drop and parasitics
pass.

The first patch stage also showed two effects that the scripts now handle.
The new clock gate drove its 32 flip-flops directly, with a slew of 253 ps at
their clock pins, so it now drives them through three leaf buffers as the
start's gates do. New loads read directly at the core reset synchronizer's
output took its path to ``m3_axi_rready`` from +33.0 to -23.7 ps on global
routes, so new loads on a start net with less than 100 ps of setup slack now
go behind a buffer beside its driver (two nets on build eco 4).

Bench
-----

The test ``+test=fault_count`` is written from the patched specification and
checks at the ports, so that sign-off's bench runs it: faults of every slice
alone and of every set of slices in one cycle, four faults in one cycle swept
over a clear, a clear in traffic, 44 control resets swept over a clear (the
write stopped, made with its B kept at 0, and made with its B), a control
reset in traffic, four faults swept over the end of a control reset, and a
core reset in traffic. The project's own runs also bind a checker into the
top that follows every ``stat_fault_valid`` pulse and checks each read
exactly. Saturation is proved on the shared counter (``make eco-proof``)
rather than reached by simulation, since sign-off's bench may not preset a
register inside the design.

On the unpatched design (``make eco-tb-bad``, the bench patch alone) the
test fails with:

::

    FAULT_COUNT reads 0 with rvalid raised at edge 2356, the pulses to edge 2354 give 1
    a write to a read-only page from slice 0: FAULT_COUNT reads 0, expected 1

``make eco-tb`` ran the twelve runs of the frozen bench and the new test on
the patched copy: 13 of 13 passed in Verilator and 13 of 13 in the four-state
simulator, and the workload's figures equal the unpatched design's (32.00
bytes per cycle, hit latency 6 cycles, response latency 3 cycles).

Build eco 4
-----------

::

    flow: eco: 32 changed registers, 454 cells in their old cones
    flow: eco: new loads of 2 start nets with less than 100 ps of setup slack behind a buffer
    flow: eco: u_status.u_fault_count.u_gate.u_icg takes ICGx4_ASAP7_75t_L and 3 leaf buffers, as u_status.u_fault_gate.u_icg
    flow: eco: scan chain 16 takes 9 flip-flops after u_shootdown.sd_first\[0\]$_DFF_P_, now 1045 long
    flow: eco: scan chain 19 takes 10 flip-flops after u_east0.u_w.held_data\[167\]$_DFF_P_, now 1043 long
    flow: eco: 0 routing violations
    flow: eco: hold WNS 23.5 ps at the patch's own ends, against a margin of 8.0 ps
    flow: eco: clock arrival of 246 start pins moved by more than 1 ps; the largest move is 9.27 ps at SS and 5.73 ps at FF

The stages took 2.8 minutes with 8 threads, the detailed route of the
changed nets under one minute of it. The added cells lie between the slice
column and the directory SRAM, north of the SRAM row:

.. image:: eco_fault_count_region.png
   :alt: the added cells of build eco 4, drawn alone over the outlines of
         the slice column on the west and the directory SRAM to the south
         east, x from 199 to 240 um and y from 211 to 257 um

Sign-off of build eco 4 (``eco_try4``, every group but lock, design, bench,
coverage, mutants, gate simulation and record):

::

    PASS  frozen       7 of 7 items passed, 112 s
            note: placement: frozen.except allows 293 changes
            note: clock_tree: frozen.except allows 41 changes
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  slack        36 of 36 items passed, 244 s
    PASS  drc          3 of 3 items passed, 1266 s
    figures: ... power_mw=215.37 ... setup_slack_ns=0.013742 hold_slack_ns=0.001289

The goals check of that run failed only on the three bench figures, since the
bench did not run in it. The function groups of the ECO's configuration ran
apart: the bench's runs, coverage (99.83% of lines, 99.59% of branches) and
mutants (30 of 30, and 19 of 20 in control logic) pass, and the design check
failed on thirteen bench runs where sign-off takes twelve. The design file
now lists twelve, without ``+test=random +seed=3``, which runs in the
project's own ``make eco-tb`` instead.

Against release 1.5
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (top 76)
     - Build eco 4
   * - setup at SS, sign-off
     - +14.2 ps
     - +13.7 ps
   * - hold at FF, sign-off
     - +0.5 ps
     - +1.3 ps
   * - static drop, worst rail
     - 1.86%
     - 1.86%
   * - workload power
     - 215.36 mW
     - 215.37 mW
   * - SLVT share
     - 3.7% (890 of 24,059)
     - 3.7% (915 of 24,403)
   * - cell area
     - 3,125.4 um2
     - 3,162.0 um2
   * - cells added, removed, moved, resized
     - -
     - 637, 293, 0, 0
   * - nets rerouted (sign-off's count)
     - -
     - 1,978

The project's own checks on build eco 4's sign-off netlist and parasitics
pass: scan shift through all 20 chains (the top's at 1,045, 1,045, 1,045 and
1,043), the four-state reset, flat timing across the hierarchy (setup
+11.2 ps into and +6.5 ps out of the slices at SS, hold +33.7 and +77.3 ps
at FF, the views within 0.4 ps of flat), the views' LEF and the counter
proof. Equivalence of the final netlist with the patched RTL passes in the
project's own run (``make equiv-eco``, 10 s).

What failed or went unchecked
-----------------------------

- The new sinks on the start's leaf nets move the clock arrival of 246 start
  registers by more than 1 ps, 9.3 ps at most. Sign-off times every path with
  them, and the frozen check does not see them.
- The stage margin check reads the base flow's stages only, so the ECO's hold
  margin of 8 ps is set from one measured path (7.1 ps) rather than checked
  against a window.
- The ECO's sign-off reads the stage scripts' result on one build. Their
  settings were not tried on another start database.
- No directed test holds a control write behind a waiting B (review finding
  E-6).

Release 1.6
-----------

The recording run, ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of 32a473e with an empty build folder, took 59.0 minutes with 8 threads. It
rebuilt both base levels, whose final DEFs equal release 1.5's (SHA-256
9094b3ff...5f7e for the top), and then the ECO, whose final DEF equals build
eco 4's (5c682e25...0abb):

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 579 s
    PASS  mutants      2 of 2 items passed, 1032 s
            note: survivor 103 (control): ../build/eco/fault_count/src/rtl/mmu_slice_pmt.sv:307: u_slice0.u_pmt.read_fault_done stuck at 0
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mmu_top-fault_count: 30 passed; not applicable: antenna, rebuilt, faults, record
    check-own-eco-run: every check passed

The ECO's coverage reads 99.83% of lines and 99.59% of branches, and its
control mutants 95%; the one survivor is the slice's, which release 1.5's
records already list. Equivalence of the ECO's final netlist with the
patched RTL passed in the project's own run, and its targets check passed
10 of 10 (drop VDD 0.89% + 1.17% and VSS 0.71% + 1.86%). The base levels'
own checks failed only on the stage margins, as in release 1.5.

The comparison run, ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of the records commit 1fe3be5, took 56.2 minutes. It gave SIGNOFF PASS at
``mmu_slice`` (29 passed), ``mmu_top`` (30 passed) and
``mmu_top-fault_count`` (31 passed), each with its record check within 2% of
``runs/signoff.csv``, and the same three final DEFs. The ECO's own checks and
its equivalence passed again, and the base's own checks failed only on the
stage margins.

Release 1.7
-----------

Release 1.7 rebuilt both base levels with spare cells (L57 and top 84), so
the ECO ran again on the new top, with its patches unchanged. Builds eco 5 to
eco 7 and the two stage rules that they changed are in the spare-cell run
record; the plan's section Rebuild on release 1.7 gives the reasons. Build
eco 7's sign-off run in the working tree, before the recording run:

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       17 of 18 items passed
            fail cell_area_um2: 3236.2, recorded as 3162 (within 63.2)

The record compares with release 1.6's figures until the recording run
renews them. The recording run on a fresh clone of 94a4182 rebuilt eco 7
with an identical final DEF and gave ``SIGNOFF PASS mmu_top-fault_count: 30
passed``, the same figures, and ``check-own-eco-run: every check passed``. Figures of eco 7 at sign-off: setup +22.3 ps, hold +1.9 ps,
697 cells added, 294 removed, none moved, 1,867 nets rerouted, workload power
215.11 mW, coverage 99.83% of lines and 99.59% of branches, control mutants
95% with the slice's known survivor. The equivalence of its final netlist
with the patched RTL passed.

The patch's new sinks moved the clock of 666 start pins by more than 1 ps,
9.51 ps at most at SS and 6.39 ps at FF (``u_status.u_table_corrected.value[1]``),
against 246 and 9.3 ps on release 1.6's top. Hold at every end of the patch
as sign-off reads it (``make check-patch-hold``: the final netlist, sign-off's
FF parasitics, the slices' fast view), in both modes:

::

    hold at FF in func at 110 ends of the patch: the smallest 15.5 ps at u_status.fault_event_count[2]$_DFF_P_/SI, the median 53.2 ps
    hold at FF in shift at 110 ends of the patch: the smallest 15.5 ps at u_status.fault_event_count[2]$_DFF_P_/SI, the median 53.5 ps

The three start ends freed for the hold repair (``u_east2.u_r.held_data``
bits 50, 155 and 259) now count among the patch's ends, at +53.2 to
+54.5 ps. The check fails on an added list that names a cell the netlist
lacks and on missing parasitics (``make check-patch-hold-bad``). The spare
check passed on the ECO's final top with every spare cell in place and
unused.

The comparison run on a fresh clone of the records commit dde9ec8 rebuilt
the same final DEF and gave ``SIGNOFF PASS mmu_top-fault_count: 31 passed``
with its record check, and the ECO's own checks passed again.
