Releases 1.0 to 1.7
===================

A release is judged by a recording run, ``make signoff SIGNOFF_ARGS=--record``
on a fresh clone of the release commit with an empty build folder and 8
threads, which renews ``runs/signoff.csv``. From release 1.2 on, a comparison
run (``SIGNOFF_ARGS=--release``) on a fresh clone of the commit that adds the
recorded figures and records, and changes no layout, checks the same figures
against that file. Sign-off's slack is setup at SS and hold at FF in the
worst mode. The SRAMs have typical-only timing views, so the slack, power and
drop figures of paths and loads that touch them are estimates, as sign-off
notes. Release 1.6 added the FAULT_COUNT register as an ECO on release 1.5's
top; release 1.7 put spare cells into both levels and rebuilt that ECO on its
new top; release 1.8 (the README) makes a metal-only change on the FAULT_COUNT
top with the spare cells.

.. list-table::
   :header-rows: 1

   * - Release
     - Flow commit
     - Layouts
     - Recording run
     - Comparison run
     - Sign-off, slice and top
     - Own checks that failed
   * - 1.7
     - 94a4182
     - L57, top 84, eco 7
     - 94a4182, 56.2 min
     - dde9ec8, 54.5 min
     - PASS, PASS, and PASS of the ECO's top
     - ``check-margins``
   * - 1.6
     - 32a473e
     - L48, top 76, eco 4
     - 32a473e, 59.0 min
     - 1fe3be5, 56.2 min
     - PASS, PASS, and PASS of the ECO's top
     - ``check-margins``
   * - 1.5
     - 98e5663
     - L48, top 76
     - 98e5663, 33.8 min
     - 5b859ff, 34.8 min
     - PASS, PASS
     - ``check-margins`` (in the comparison run, after the fixes of two checks)
   * - 1.4
     - 9bb1894
     - L48, top 74
     - 9bb1894, 32.5 min
     - f39fa11, 36.4 min
     - PASS, PASS
     - ``check-targets``, ``check-margins``
   * - 1.3
     - 15be09b
     - L38, top 56
     - 15be09b, 32.7 min
     - 3498807, 35.6 min
     - PASS, PASS
     - ``check-targets``, ``check-margins``
   * - 1.2
     - 9335960
     - L32, top 45
     - 9335960, 38.3 min
     - 6a81ea2, 37.0 min
     - PASS, PASS
     - ``check-targets``, ``check-margins``
   * - 1.1
     - 8658810
     - L26, top 28
     - 401bef9, 40.9 min
     - not made
     - PASS, FAIL
     - ``check-margins`` (run by hand after the top's sign-off failed)
   * - 1.0
     - 35831cf
     - L21, top 16
     - fafd890
     - 35831cf, 42.5 min
     - PASS, PASS
     - ``check-targets``, ``check-margins``

Release 1.7
-----------

Release 1.7 put groups of eighteen RVT spare cells into both levels for
metal-only changes ("Spare cells for metal-only changes", review rows S-1 to
S-10): 54 groups in the slice and 35 in the top, FIXED and dont_touch from
the floorplan stage, held to their plan by the spare check. Both levels were
closed again with them and the FAULT_COUNT ECO rebuilt on the new top; it
took no spare cell. The builds are in the spare-cell run record.

The recording run on a fresh clone of 94a4182 (56.2 minutes with 8 threads)
and the comparison run on a fresh clone of the records commit dde9ec8 (54.5
minutes) gave SIGNOFF PASS at ``mmu_slice``, ``mmu_top`` and
``mmu_top-fault_count`` with final DEFs ff63e964..., e8c1dddd... and
bad7e527..., identical to the working builds L57, top 84 and eco 7. The
base's own checks failed only ``check-margins`` (four settings), the ECO's
own checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5/1.6
     - Release 1.7
   * - slice setup, hold (sign-off)
     - +0.4, +1.5 ps
     - +18.5, +2.6 ps
   * - top setup, hold
     - +14.2, +0.5 ps
     - +23.0, +0.2 ps
   * - ECO top setup, hold
     - +13.7, +1.3 ps
     - +22.3, +1.9 ps
   * - RC fit, slice and top
     - 98.8%, 97.8%
     - 98.2%, 97.5%
   * - hold buffers, slice and top
     - 949, 749
     - 736, 639
   * - workload power, slice and top
     - 37.27, 215.36 mW
     - 37.19, 215.10 mW

Open at release 1.7: four stage margin settings; the top met hold by 0.2 ps
at port 2's input registers; five top builds at one setting spread from -0.5
to +20.6 ps of setup and 71.2 to 97.5% of fit (top 88's reports were later
found removed, and those builds ran with 4, 6 and 8 threads); no trial
metal-only change; no directed test of a write held behind a waiting B (E-6).

Release 1.6
-----------

Release 1.6 added the read-only register FAULT_COUNT (control offset 0x03C,
cleared by a write) as a scripted ECO on release 1.5's routed top, with the
patches in ``eco/fault_count/`` applied to a copy of the sources under
``build/``, so that the frozen RTL and testbench stayed as they were. The
plan is "Functional ECO: the FAULT_COUNT register", with the review rows E-1
to E-9, and the builds are in the ECO's run record.

The recording run on a fresh clone of 32a473e (59.0 minutes with 8 threads)
and the comparison run on a fresh clone of the records commit 1fe3be5 (56.2
minutes) gave SIGNOFF PASS at ``mmu_slice``, ``mmu_top`` and
``mmu_top-fault_count``, the base levels' final DEFs identical to release
1.5's and the ECO's identical to build eco 4's. The ECO's own checks and the
equivalence of its final netlist with the patched RTL passed; the base's own
checks failed only ``check-margins``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (top 76)
     - Release 1.6 (eco 4)
   * - setup at SS, hold at FF (sign-off)
     - +14.2, +0.5 ps
     - +13.7, +1.3 ps
   * - cells added, removed, moved; nets rerouted
     -
     - 637, 293, 0; 1,978 (goals 936, 454, 0, 3,000)
   * - workload power
     - 215.36 mW
     - 215.37 mW
   * - top chains 16 to 19
     - 1,036, 1,036, 1,036, 1,033
     - 1,045, 1,045, 1,045, 1,043
   * - flat timing, setup and hold into and out of the slices
     - +10.2, +6.7, +11.4, +34.5 ps
     - +11.2, +6.5, +33.7, +77.3 ps

Open at release 1.6: the six stage margin settings of release 1.5; the
patch's new sinks moved the clock of 246 start registers by up to 9.3 ps,
which sign-off times and the frozen check cannot see; the ECO's hold margin
of 8 ps rested on one measured path; no directed test holds a control write
behind a waiting B (E-6). Commit a5ec580's message says "no hold buffers",
where the repair on global routes had added 5.

Release 1.5
-----------

Release 1.5 is the flow of commit 98e5663 (layouts L48 and top 76). It gives
SIGNOFF PASS at both levels: the slice with +0.4 ps of setup and +1.5 ps of
hold, the top with +14.2 ps and +0.5 ps. It meets the top's RC fit, because
the top's global-route estimates now follow the extraction rules that
sign-off's extraction reads. The route stage's netlist reads 97.8% of the
2,000 latest endpoints within 30 ps of extraction (release 1.4's records read
88.7%, of which six points were a fault of the records). The job is not
complete. Six stage margin settings miss their windows, and the top's
placement loss spreads from 51 to 146 ps between builds of one flow, more
than any margin holds.

Runs
~~~~

The recording run on a fresh clone of 98e5663 ran in 33.8 minutes:

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL setup into the slices: views 5.8 ps, flat 14.0 ps, 8.2 ps apart (bound 5.0 ps)
    FAIL  rc_fit mmu_top           1,894 of 2,000 worst endpoints within 30 ps (94.7 %), at least 95 %
    STAGE MARGINS FAIL: 6 stages
    check-own: failed: check-flat check-targets check-margins

The flat and targets failures were faults of the two checks. With the views,
the flat check took the slices' clock pins as crossings into them, and the
targets check read the per-layer values that the top's flow no longer uses.
Both were mended in 550ff88 and 8d032fe and run again on the recording
build. The flat check then passes (views and flat 14.0 ps into the slices at
SS), and the targets check passes ten of ten, with the top at 97.8%.

The comparison run on a fresh clone of 5b859ff, which adds the recorded
figures, the records and the two check fixes to 98e5663 and changes no
layout, ran in 34.8 minutes. It gave the same figures, with both final DEFs
identical to the recording run's:

::

    SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing at final: pass
    PASS  rc_fit mmu_top           1,957 of 2,000 worst endpoints within 30 ps (97.8 %), at least 95 %
    STAGE MARGINS FAIL: 6 stages
    check-own: failed: check-margins

Scan shift through 4 and 20 chains, the four-state reset of both levels, flat
timing with the views' comparison, the targets, the views' LEF and the
equivalence of both final netlists passed in the comparison run. The commits
after 5b859ff change documents and one record generator's code, with no
change in behaviour. ``make ci`` on 8ee60ae passed in 8.5 minutes alone on
15 cores.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - top setup at SS, hold at FF (sign-off)
     - +17.7, +1.1 ps
     - +14.2, +0.5 ps
   * - slice setup at SS, hold at FF (sign-off)
     - +0.4, +1.5 ps
     - +0.4, +1.5 ps (same layout)
   * - top RC fit, target's reading
     - 88.7% as recorded, 94.8% read again
     - 97.8% (94.7% on the per-layer values)
   * - slice RC fit
     - 98.8%
     - 98.8%
   * - top placement margin and loss
     - 122, 66.9 ps
     - 70, 145.6 ps
   * - top route margin and loss to the ECO
     - 0, a gain of 12.6 ps
     - 0, 15.6 ps
   * - slice margins (placement, global route, detailed route) and losses
     - 7, 0, 0 and 4.6, 3.2, 0.9 ps
     - the same
   * - stage margin settings that pass
     - 7 of 13
     - 7 of 13
   * - hold buffers, slice and top
     - 949, 547
     - 949, 749
   * - standard cells routed: slice, top's own, design
     - 32,178, 23,713, 152,425
     - 32,178, 24,059, 152,771
   * - workload power, slice and top
     - 37.27, 215.45 mW
     - 37.27, 215.36 mW
   * - drop of the top, VDD and VSS
     - 1.13%, 1.86%
     - 1.17%, 1.86%
   * - flat hold into and out of the slices at FF
     - +9.6, +33.8 ps
     - +11.4, +34.5 ps
   * - largest branch below a port-fed gate
     - 117.2 ps
     - 100.2 ps

Release 1.5 against the targets is given in the table below. The figures are
those of the recording run and its views and own checks, except the flat and
targets results, which are those of the same build run again after the check
fixes of 550ff88 and 8d032fe.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5
     - Run
   * - core clock, setup at SS
     - 938 ps, slack >= 0
     - slice +0.4 ps, top +14.2 ps
     - recording run (sign-off of both levels)
   * - hold at FF
     - slack >= 0
     - slice +1.5 ps, top +0.5 ps (worst of both modes)
     - recording run
   * - hold buffers (release 1.4's targets)
     - each slice at most 2,100, the top's own at most 3,900
     - slice 949, top 749
     - recording run's final databases, ``make hold-account``
   * - workload power (release 1.5)
     - no higher than release 1.4 (slice 37.3 mW, top 215.4 mW)
     - slice 37.27 mW, top 215.36 mW
     - sign-off of both levels, recording run
   * - outline (die area goal)
     - slice 12,800 um2, top 89,000 um2
     - slice 12,789.8 um2 (200.72 x 63.72 um), top 88,931 um2 (336.10 x 264.60 um)
     - recording run, sign-off's figures
   * - starting utilization
     - 52% each level
     - slice 52.0%, top 52.2%
     - floorplan stages, targets check
   * - channels between slices
     - 12 um at most
     - 2.33 to 2.52 um
     - top floorplan, targets check
   * - flat timing across the hierarchy (own check)
     - slack >= 0 at SS and FF, views within 5 ps of flat
     - setup +10.2 ps into and +6.7 ps out of the slices (SS), hold +11.4 and +34.5 ps (FF), views 0.0 to 0.4 ps from flat
     - recording build, ``check-flat``
   * - hit latency, west to east
     - 8 cycles
     - 6
     - bench workload in the recording run
   * - R and B latency, east to west
     - 4 cycles
     - 3
     - same
   * - hit throughput per slice and direction
     - 32.0 bytes per cycle
     - 32.0
     - same
   * - static IR drop, slice + top per rail
     - 3% (1.0% + 2.0%)
     - VDD 0.89% + 1.17% = 2.06%, VSS 0.71% + 1.86% = 2.57%
     - recording run, targets check
   * - RC fit
     - 95% of 2,000 worst endpoints within 30 ps
     - slice 98.8%, top 97.8% on the route stage's netlist
     - recording build's records, :doc:`slice_correlation`, :doc:`top_correlation`
   * - stage margins (own check)
     - 1 to 1.5 times the loss to the next repair, 0 where it gains, hold just under 0 before a stage that repairs hold again
     - 6 of 13 stage settings miss
     - recording run, ``check-margins``, :doc:`stage_margins`
   * - clock-gate branch fed from a port (plan)
     - 140 ps at SS
     - 100.2 ps at most (``u_east2.u_w``)
     - final stage of top 76
   * - SLVT share
     - 32% of instances at most
     - slice 8.3%, top 3.7% of the final netlists
     - ``checks/slvt_share.py`` on the recording run's final netlists
   * - coverage
     - 90% of lines and branches
     - slice 100% and 100%, top 99.8% and 99.6%
     - sign-off coverage, recording run
   * - mutants
     - 85% (control 70%)
     - slice 100% and 95%, top 100% and 100%
     - sign-off mutants, recording run
   * - slice cells
     - 25,000 planned
     - 26,421 synthesized, 32,178 routed
     - :doc:`slice_cells`
   * - top own cells
     - 12,000 planned
     - 11,501 synthesized, 24,059 routed
     - :doc:`top_cells`
   * - design cells
     - about 112,000 instances planned
     - 117,185 synthesized, 152,771 routed
     - :doc:`top_cells`

Changes
~~~~~~~

The runs behind these changes are in :doc:`top_75_estimate_rules` and
:doc:`stage_margins`.

- The top's estimates on global routes follow the extraction rules
  (``level_estimate_rules``). The clock nets and the nets under 20 um stay on
  the placement estimate.
- The top's placement margin is 70 ps.
- The top's ECO repairs setup again behind each slew repair.
- The correlation records and the hand-off views' SDC read the constraints
  after the extracted wires, and the records time the launch at the
  register's clock pin. ``make clock-estimate`` compares the top's clock tree
  on extraction and on its estimates.
- The top's placement redoes when a slice view changes.

The RTL, the testbench and the slice's layout are unchanged.

Open at release 1.5
~~~~~~~~~~~~~~~~~~~

Six stage margin settings miss their windows in the recording run:

.. list-table::
   :header-rows: 1

   * - Setting
     - Margin against loss
     - Spread over other builds
   * - top placement
     - 70 ps against a loss of 145.6 ps
     - over nine builds with the rules the loss spread from 50.9 to 145.6 ps, since the tree draws a few paths' clocks late or early, and 143 ps missed setup by 38.2 ps on run top 82
   * - top global route
     - 0 against a loss of 15.6 ps
     - it gained on four of nine builds
   * - slice placement
     - 7 ps against 4.6 ps, 0.1 ps over the window
     - builds at other steps lost 22.5 and 6.0 ps
   * - slice global route
     - 0 against a loss of 3.2 ps
     - it gained 7.1 and 5.6 ps at other steps
   * - slice detailed route
     - 0 against 0.9 ps to sign-off
     -
   * - slice's last hold margin
     - just under 0, where sign-off reads 0.9 ps less hold than the flow
     -

The margins are listed in ``signoff/pending`` with their figures. ``make
signoff`` passes both sign-offs and ends with an error at the own checks'
margins, so the job is not complete. The other items open at release 1.5 are
these:

- The fit and the final slack move with each build of one flow. With the
  rules, five of nine builds of the top read 95% or more (89.7 to 97.8%), and
  four ended below 0 at the final stage (-6.3 to -17.9 ps) on paths that the
  tree's draw sets (``m1_axi_wready`` into ``u_slice1``,
  ``u_core_reset_sync`` to ``m2_axi_bready``). Release 1.5's build is one
  that meets both. No change was made for those paths.
- The slice on the rules (L49) ended at +17.6 ps of setup with a fit of
  99.7%, but the top missed setup on its views in three builds, so the slice
  keeps release 1.4's flow. One build of it read 80.7% (L51), which was not
  diagnosed beyond its clock.
- The top's earliest arrival at the slice's ``m_axi`` inputs is +13.6 ps at
  FF, 2.6 ps above their minimum input delay of 11 ps. The flat check reads
  hold into the slices at +11.4 ps.
- The branch below ``u_east2.u_w``'s gate depends on how the tree splits its
  186 um span. It read 99.6 to 150.9 ps over builds of release 1.4's flow
  (one of six over 140) and 100.2 ps on release 1.5.
- Setup repair buffers were classed by net but not by layer, so the
  repeaters' layer question of release 1.4 was not answered
  (:doc:`hold_account`, section Not done).
- The corner probe reads ctl_clk's hold at FF 0.74 ps more optimistic with
  three corners loaded than with one (+1.48 and +0.74 ps on release 1.5's
  build), so the corners mix a little on that input path.
- One mutant of the slice's control logic survives (a pending scan write
  ignored when a way write is chosen). It cannot be reached from the ports.

Release 1.4
-----------

Release 1.4 is the flow of commit 9bb1894 (layouts L48 and top 74). The
recording run on a fresh clone of it ran in 32.5 minutes:

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing at final: pass
    FAIL  rc_fit mmu_top           1,773 of 2,000 worst endpoints within 30 ps (88.7 %), at least 95 %
    STAGE MARGINS FAIL: 6 stages
    check-own: failed: check-targets check-margins

The comparison run on a fresh clone of f39fa11, which adds the recorded
figures and records to 9bb1894 and changes no layout, ran in 36.4 minutes
beside a CI run. It gave the same figures, with both final DEFs identical to
the recording run's:

::

    SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing at final: pass
    FAIL  rc_fit mmu_top           1,773 of 2,000 worst endpoints within 30 ps (88.7 %), at least 95 %
    STAGE MARGINS FAIL: 6 stages
    check-own: failed: check-targets check-margins

Scan shift through 4 and 20 chains, the four-state reset of both levels, flat
timing with the views' comparison, the views' LEF and the equivalence of both
final netlists passed in both runs. ``make ci`` on a fresh clone of f39fa11
with an empty HOME passed its five steps in 11.9 minutes beside the
comparison run. The commits after f39fa11 change documents, records, the
margin check's code and two comments of the top's settings, with no change in
behaviour.

The first recording run of release 1.4, on commit 601d04f, failed the
slice's sign-off on hold in shift (the reset at -28.1 ps at FF and 233 ends
behind the east inputs). The slice's minimum input delays had been raised in
the functional constraints alone, and the flow repairs hold in that mode
only. Commit 9bb1894 gives the shift constraints the same delays for the
east inputs and keeps the reset at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - hold buffers, slice and top
     - 4,214, 7,841
     - 949, 547
   * - slice hold buffers: chain links, level inputs, SRAM inputs, flip-flop data inputs, other
     - 2,347, 1,650, 58, 133, 26
     - 49, 759, 40, 61, 40
   * - top hold buffers: chain links, slice input pins, level inputs, SRAM inputs, flip-flop data inputs, output, other
     - 1,454, 2,559, 1,901, 49, 1,762, 29, 87
     - 13, 0, 298, 11, 224, 0, 1
   * - standard cells routed: slice, top's own, design
     - 35,464, 31,009, 172,865
     - 32,178, 23,713, 152,425
   * - workload power, slice and top
     - 37.4, 217.1 mW
     - 37.3, 215.4 mW
   * - slice setup at SS, hold at FF (sign-off)
     - +11.2, +10.2 ps
     - +0.4, +1.5 ps
   * - top setup at SS, hold at FF (sign-off)
     - +7.4, +3.9 ps
     - +17.7, +1.1 ps
   * - flat hold into and out of the slices at FF
     - +18.3, +28.3 ps
     - +9.6, +33.8 ps
   * - drop of the slice, VDD and VSS
     - 0.56%, 0.59%
     - 0.89%, 0.71%
   * - drop of the top, VDD and VSS
     - 1.02%, 1.87%
     - 1.13%, 1.86%
   * - RC fit, slice and top
     - 99.8%, 93.8%
     - 98.8%, 88.7%
   * - stage margin settings that pass
     - 6 of 8 (setup only)
     - 4 of 8 setup, 3 of 5 hold
   * - top placement margin and loss
     - 70, 83.2 ps
     - 122, 66.9 ps
   * - largest branch below a port-fed gate
     - 131.3 ps
     - 117.2 ps

The runs behind the changes are in :doc:`hold_account` and
:doc:`stage_margins`:

- Every hold repair takes a margin of -0.1 ps and reads each clock's hold
  uncertainty 0.2 ps higher, and the last repair of each level runs again on
  extracted wires where an end is still short. The top's ECO repairs hold
  after its slew repair.
- Hold repair alone may use the kit's hold cells (HB1xp67 to HB4xp67).
- The tree stage orders each scan chain by clock leaf before any repair.
- The slice's east inputs take the top's earliest arrival less 10 ps as
  their minimum delay, in both modes.
- The top's placement margin is 122 ps and its route margin 0. The tree's
  clusters may span 60 um.

The RTL and the testbench are unchanged.

Release 1.3
-----------

Release 1.3 is the flow of commit 15be09b (layouts L38 and top 56). The
recording run on a fresh clone of it ran in 32.7 minutes:

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing at final: pass
    FAIL  rc_fit mmu_top           1,875 of 2,000 worst endpoints within 30 ps (93.8 %), at least 95 %
    STAGE MARGINS FAIL: 2 stages
    check-own: failed: check-targets check-margins

The comparison run on a fresh clone of 3498807, which adds the recorded
figures and records to 15be09b and changes no layout, ran in 35.6 minutes
beside a CI run and gave the same figures:

::

    SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing at final: pass
    FAIL  rc_fit mmu_top           1,875 of 2,000 worst endpoints within 30 ps (93.8 %), at least 95 %
    STAGE MARGINS FAIL: 2 stages
    check-own: failed: check-targets check-margins

Scan shift through 4 and 20 chains, the four-state reset of both levels, flat
timing with the views' comparison, the views' LEF and the equivalence of both
final netlists passed in both runs. ``make ci`` on a fresh clone of 47d6d2d
with an empty HOME passed its five steps in 11.0 minutes beside the
comparison run. The commits after 3498807 change documents, records, tools
notes and comments only.

CI's run on the commits that followed release 1.3 failed in synthesis with a
write error, because the machine's disk was full of earlier build folders.
Since then ``.ci/run`` prints the free space of ``build/`` first. The
comparison run of release 1.3 left 7.9 GB in its build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - slice setup at SS, hold at FF (sign-off)
     - +20.8, +9.8 ps
     - +11.2, +10.2 ps
   * - top setup at SS, hold at FF (sign-off)
     - +9.6, +3.5 ps
     - +7.4, +3.9 ps
   * - RC fit, slice and top
     - 99.2%, 94.4%
     - 99.8%, 93.8%
   * - stage margins that pass
     - 2 of 8
     - 6 of 8
   * - tree's loss to the next stage, slice and top
     - 39.9, 38.2 ps
     - 0, 0
   * - west column usage on the top's route stage, M2 to M7
     - 44.5%
     - 41.9%
   * - nets sent round on the top's route stage
     - 1,331 (39,387 um)
     - 991 (27,981 um)
   * - largest branch below a port-fed gate
     - 206.7 ps
     - 131.3 ps
   * - flat hold into the slices at FF
     - +26.7 ps
     - +18.3 ps
   * - top port-register skew at SS
     - 27.9 ps
     - 24.6 ps
   * - top registers' mean clock arrival at SS, FF, TT
     - 407.8, 252.0, 308.2 ps
     - 387.2, 243.9, 295.8 ps
   * - workload power of the top
     - 216.3 mW
     - 217.1 mW
   * - hold buffers, slice and top
     - 4,413, 6,898
     - 4,214, 7,841
   * - drop of the top, VDD and VSS
     - 1.44%, 1.99%
     - 1.02%, 1.87%
   * - drop of the slice, VDD and VSS
     - 0.59%, 0.55%
     - 0.56%, 0.59%
   * - top's own cells, routed
     - 30,444
     - 31,009

The runs behind the changes are in :doc:`top_56_release_1_3`,
:doc:`route_survey` and :doc:`stage_margins`:

- A survey of the global routes at every tree and route stage.
- ``u_east2.u_r``'s registers are kept to a region south of the SRAM row.
- The tree stages of both levels repair on global routes in up to three
  rounds, each ended by a fresh route that the next stage takes over.
- The top's ECO looks first at the slices' clock pins on the extracted wires.
- Margins are set from the losses.

The RTL is unchanged.

Release 1.2
-----------

Release 1.2 is the flow of commit 9335960 (layouts L32 and top 45). The
recording run on a fresh clone of it ran in 38.3 minutes:

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing at final: pass
    FAIL  rc_fit mmu_top           1,888 of 2,000 worst endpoints within 30 ps (94.4 %), at least 95 %
    STAGE MARGINS FAIL: 6 stages
    check-own: failed: check-targets check-margins

The comparison run on a fresh clone of 6a81ea2, which adds the recorded
figures and records to 9335960 and changes no layout, ran in 37.0 minutes and
gave the same figures:

::

    SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing at final: pass
    FAIL  rc_fit mmu_top           1,888 of 2,000 worst endpoints within 30 ps (94.4 %), at least 95 %
    STAGE MARGINS FAIL: 6 stages
    check-own: failed: check-targets check-margins

Scan shift through 4 and 20 chains, the four-state reset of both levels, flat
timing with the views' comparison, the views' LEF and the equivalence of both
final netlists passed in both runs. ``make ci`` on fresh clones with an empty
HOME passed its five steps in 11.6 minutes (aed322b) and 11.0 minutes
(b6d3e6d) beside these sign-off runs, and in 8.8 minutes alone (90807c4).
The commits after 6a81ea2 change documents and records, and d955e37 shares
two procedures of the flow with no change in behaviour (run top 46 rebuilt
top 45's final DEF identically).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - slice setup at SS, hold at FF (sign-off)
     - +6.5, +7.2 ps
     - +20.8, +9.8 ps
   * - top setup at SS, hold at FF (sign-off)
     - -15.9 ps on one endpoint, +8.3 ps
     - +9.6, +3.5 ps
   * - flow's last top setup against sign-off's
     - +1.8 against -15.9 ps
     - +8.4 against +9.6 ps
   * - RC fit, slice and top
     - 99.5%, 96.6%
     - 99.2%, 94.4%
   * - flat hold into the slices at FF
     - +16.0 ps
     - +26.7 ps
   * - top port-register skew at SS
     - 38.2 ps
     - 27.9 ps
   * - top registers' mean clock arrival at SS, FF, TT
     - 427.2, 255.0, 317.5 ps
     - 407.8, 252.0, 308.2 ps
   * - workload power of the top
     - 216.5 mW
     - 216.3 mW
   * - hold buffers, slice and top
     - 4,306, 6,145
     - 4,413, 6,898
   * - top's own cells, routed
     - 29,422
     - 30,444

The runs behind the changes are in :doc:`top_45_release_1_2`, and the review
is in ``doc/design_review.rst``:

- The open extraction and the port budgets are read again at every stage.
- The clock gates stand at their registers' median, held FIRM and sized by
  the plan through the tree.
- Placement has a model of the tree.
- The top's tree is repaired on fitted global routes, and the slice's global
  route repairs setup.
- The global-route values are fitted again on the open extraction.
- The top's ECO repairs slew again on extracted wires.
- Margins are set from the losses of runs L31 and top 35 and 36.

These items remained open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - top RC fit
     - 94.4% against 95%
     - the worst endpoints (u_status's fault code, u_slice2's read data, the m2 address outputs) read 58 to 72 ps under extraction on global routes
   * - six stage margins
     - see above and :doc:`stage_margins`
     - the losses move with each build by more than the windows, and the top's placement repair ends at +28 to +61 ps whatever its margin
   * - ``u_east2.u_r``'s gate branch
     - 206.7 ps against the plan's 140 ps
     - its registers span 302 um, a split gate was not proved equal, and the RTL is frozen

Release 1.1
-----------

Release 1.1 is the flow of commit 8658810, whose layouts are L26 and top 28.
The commits after it up to 401bef9 tried three fixes of the top's sign-off
miss and reverted them, and change no layout. The recording run on a fresh
clone of 401bef9 ran in 40.9 minutes and stopped at the top's sign-off:

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mmu_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.015857 ns (at least 0), m2_axi_rvalid to u_east2.u_r.u_data_gate.u_icg/ENA; 1 of 11966 endpoints miss

It repeated, figure for figure, the recording run on a fresh clone of
8658810, and its figures are those in ``runs/signoff.csv``. A comparison run
was not made, since it would stop at the same failure. In the same clone,
``make views`` and ``make check-own CHECK_STAGE=final`` then passed scan shift
through all chains (4 and 20), the four-state reset of both levels, flat
timing with the views' comparison at SS and FF (views within 0.5 ps of flat),
the targets (RC fit 99.5% and 96.6%, IR 1.89% and 2.36% per rail), the views'
LEF and the equivalence of both final netlists. They failed
``check-margins`` on four stages. On a fresh clone of 4ce70f8, ``make ci``
with an empty HOME passed its five steps in 14.2 minutes beside that sign-off
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - RC fit, slice and top
     - 99.0%, 81.1%
     - 99.5%, 96.6%
   * - top setup at SS, hold at FF (sign-off)
     - +20.9, +13.7 ps
     - -15.9 ps on one endpoint, +8.3 ps
   * - slice setup at SS, hold at FF (sign-off)
     - +7.5, +7.0 ps
     - +6.5, +7.2 ps
   * - flat hold into the slices at FF
     - +22.4 ps
     - +16.0 ps
   * - top port-register skew at SS
     - 25.5 ps
     - 38.2 ps
   * - workload power of the top
     - 216.3 mW
     - 216.5 mW
   * - top's ECO stage
     - 1,914 hold buffers, 637 resized
     - no hold buffer
   * - top's own cells, routed
     - 30,879
     - 29,421

The release is not signed off. These items remained open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - top setup at SS
     - -15.9 ps on ``u_east2.u_r.u_data_gate.u_icg/ENA``
     - sign-off reads the port budget of ``m2_axi_rvalid`` against a reference register 17.7 ps later than the flow's timer, and the gate is clocked about 230 ps early, and no repair move gained
   * - top placement margin
     - 70 ps against a loss of 175.9 ps
     - the loss moved from 37 to 194 ps between builds
   * - top tree margin
     - 70 ps against a loss of 103.6 ps
     - the loss moved from 15 to 106 ps between builds
   * - top ECO margin
     - 0 where sign-off loses 17.7 ps
     - the same clock-gate enable
   * - slice route-stage margin
     - 0 where sign-off loses 0.9 ps
     - moving it would change the signed-off slice

Release 1.0
-----------

Release 1.0 is commit 35831cf, whose layouts gave SIGNOFF PASS at both
levels. A comparison run (``SIGNOFF_ARGS=--release``) on a fresh clone of it,
with an empty build folder, ran in 42.5 minutes with 8 threads:

::

    SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing at final: pass
    LEF views: pass
    FAIL  rc_fit mmu_top           1,622 of 2,000 worst endpoints within 30 ps (81.1 %), at least 95 %
    STAGE MARGINS FAIL: 3 stages
    check-own: failed: check-targets check-margins

The figures equal those of the recording run on fafd890 (``runs/signoff.csv``
and :doc:`top_16_outline_signoff`). On fresh clones, ``make ci`` passed its
five steps in 26 minutes on five cores with an empty HOME, and ``make model``
passed both models in 5.7 minutes.

The release is not signed off. These items remained open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - RC fit of the top
     - 81.1% within 30 ps against 95% (63.5% on a fresh global route of the final netlist)
     - the tree's global routes run 36 to 39% longer than its drawn wires, mostly on M2 and M3, so the global-route estimate puts the registers 66 to 80 ps late
   * - slice placement margin
     - 35 ps against a loss of 39.3 ps (0.89 times)
     - the loss moved between 34 and 39 ps over the last builds, and a margin of 45 ps moved the tree's loss out of its window
   * - top tree margin
     - 6 ps against a loss of 102.6 ps
     - the loss is mostly the tree's global-route estimate, as for the RC fit
   * - top ECO margin
     - 12 ps where sign-off gains 0.9 ps
     - the rule asks 0, which changes the signed-off layout

Work closed by release 1.5
--------------------------

- Specification, interface, integration notes and the review table
  (``doc/``), with four rounds of review cases worked into the plan (the
  fourth on the top's clock gates, R4-1 to R4-9), the seven findings that
  opened release 1.4 (R5-1 to R5-7) and the six that opened release 1.5
  (R6-1 to R6-6).
- Protocol models of the messages and of the slice pipeline (``make
  model``).
- RTL of both levels, frozen at 0ebf1c3, and a self-checking testbench
  written from the specification, itself fixed since release 1.3. Its twelve
  runs pass in both simulators and in gate simulation.
- SIGNOFF PASS of both levels on release 1.5 (layouts L48 and top 76), with
  the hand-off views, flat timing across the hierarchy, scan shift through
  every chain, the four-state reset and the equivalence of both final
  netlists passing.
- RC fit at both levels on release 1.5: slice 98.8%, top 97.8% on the route
  stage's netlist. The top's global-route estimates follow the extraction
  rules (``tools/README.rst``, section Estimates), and the records read the
  constraints again on the extracted wires, as sign-off does
  (:doc:`top_75_estimate_rules`).
- Hold recovery on release 1.4. A hold account of both levels by cause
  (``make hold-account``, :doc:`hold_account`), hold repairs that pad only
  the ends that miss, with the kit's hold cells, scan chains ordered by clock
  leaf after the tree, and the slice's minimum input delays of its east
  inputs taken from the top's arrival. Hold buffers on release 1.5 are 949 in
  the slice and 749 in the top.
- The flow reads timing as sign-off does. Every routed stage extracts with
  the open extractor that sign-off runs and reads the port budgets again on
  its own parasitics, and from release 1.5 the hand-off views' SDC does too.
- Clock gates stand at their registers' median and are held there through
  the tree, and ``u_east2.u_r``'s registers are kept south of the SRAM row.
  Every gate fed from a port has at most 100.2 ps below it on release 1.5
  against the plan's 140 ps, and every enable passes.
- Seven of the thirteen stage margin settings of the margin table (setup and
  hold), the top's hold margins among them.
- The routes' crowding by region and layer and the nets sent round, at the
  tree and route stages of both levels (``make survey``,
  :doc:`route_survey`).
- Equivalence. The placed and final netlists of both levels are proved
  against the RTL by the project's own run (:doc:`equivalence_final`), which
  passed again on release 1.5's final netlists.
- Cell accounting by class and stage for both levels (``make cell-records``,
  :doc:`slice_cells`, :doc:`top_cells`).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Starting utilization
     - Channels
   * - ``mmu_slice``
     - 200.72 x 63.72
     - 52.0%, as the 52% target sizes its core (12,505 um2)
     -
   * - ``mmu_top``
     - 336.10 x 264.60
     - 52.2%, inside the targets check's half point, since at 52.0% the flatter slice's footprint put the die 75 um2 over the outline
     - 2.33 to 2.52 um between the slices

Slices 1 and 2 cross the SRAM row on M6 to east pins opposite them, so the
columns beside the row hold only what they must. The derivations are in the
slice's and the top's physical plans (``doc/physical.rst`` and
``doc/physical_top.rst``).
