Metal-only change unmapped_slverr: SLVERR at unmapped control offsets
=====================================================================

Release 1.8 makes the first metal-only change, on the FAULT_COUNT top of
release 1.7 (build eco 7, final DEF bad7e527...), as "Metal-only change:
SLVERR at unmapped control offsets" plans it. This record gives every build
of the change, what each one decided, the sign-off readings, the mask layers
and the picture of the changed region. Builds us 1 to us 5 ran in the working
tree on release 1.7's builds, with 8 threads; the release's recording and
comparison runs are in the section Release 1.8 below.

.. image:: metal_change_region.png
   :width: 100%
   :alt: The change's region on the FAULT_COUNT top: the taken cells of groups 15, 16 and 17 in yellow in one row, the wires and vias that the change added in red and those it removed in blue, over the region's cells in grey; the slice column at the left

The picture (``make eco-metal-picture ECO=unmapped_slverr``, build us 4)
shows every layer's shapes that the change added (red) and removed (blue) in
a box 12 um round the taken cells, over the cells of the region (grey) and
the taken cells (yellow): 1,322 shapes added and 576 removed. The removed
wires are the old routes of the tapped nets, which the router takes again
whole; they run north to the control port's pins and south into the control
logic.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 8 36 22 34

   * - Build
     - Change
     - Result
     - Reading
   * - us 1
     - the first patch stage: the write flop on ``b_pending``'s own leaf
       (``clknet_leaf_19__06232_``)
     - patch stage only
     - hold -3.2 ps at FF at ``u_control.w_held`` from ``ctl_axi_wvalid``
       on the global-route estimate (+2.3 ps in the FAULT_COUNT top): the
       new sink moved the leaf's clock 2.5 ps later; the stage's leaf rule
       followed
   * - us 2
     - the leaf rule: the nearest leaf of the same tree whose sinks meet
       hold by 10 ps in the start (``clknet_leaf_18__06232_`` for the write
       flop, ``clknet_leaf_1__06255_`` for the read flop)
     - 0 routing violations; the change's ends +735.3 ps setup, +40.7 ps
       hold or more
     - sign-off run us_try1 (frozen, goals, structure, equiv and slack):
       all passed but goals, which lacked the bench's figures; 68 nets
       rerouted; 13 mask layers differ
   * - us 3
     - the changed nets' global routes kept to M2 to M4, to save masks
     - with the router's top layer at M4 too it stopped on pin access to
       the slices' pins; with M2 to M7 in the router it routed
     - the same 13 mask layers differ: the tapped nets' old wires came off
       M5 to M7; dropped
   * - us 4
     - us 2's stages, committed (ff9baa1)
     - the same change timing as us 2 (final DEF 348c1100...)
     - the whole sign-off: 28 checks passed, failed on design (13 bench
       runs against at most 12), levels (the slice's GDS had been written
       again since its own run) and record (no row yet); own checks below
   * - us 5
     - the 24 tapped nets keep their wires through the incremental route
     - final DEF identical to us 4's
     - the router takes every net whose pins changed anew, so keeping the
       old wires saves no mask; dropped

Build us 4 is the change of the release. The stage's readings (``patch``
log):

::

    flow: eco: read takes group 16, 6.0 um from the middle of its cells (219.8 262.2)
    flow: eco: write takes group 15, 14.6 um from the middle of its cells (220.5 261.1)
    flow: eco: identifier takes group 17, 18.4 um from the middle of its cells (219.2 262.0)
    flow: eco: read clocks its flip-flop from clknet_leaf_1__06255_, 2.5 um away, whose sinks meet hold by 43.1 ps in the start
    flow: eco: write clocks its flip-flop from clknet_leaf_18__06232_, 18.4 um away, whose sinks meet hold by 21.9 ps in the start
    flow: eco: 33 spare cells taken in 3 groups, 66 nets whose pins changed
    flow: eco: 0 routing violations
    flow: eco: hold WNS 66.2 ps at the change's own ends
    flow: eco: clock arrival of 7 start pins moved by more than 1 ps; the largest move is 4.30 ps at SS and 2.00 ps at FF, at u_control_reset_sync.stage[1]$_DFF_P_/CLK
    flow: eco: 0 cells added and 0 removed against the start, fill aside

The change's ends on the extracted layout are tabulated in the plan's
section Timing: setup +205.9 ps (``ctl_axi_rdata[1]``) to +1,505.1 ps,
hold +40.7 ps (``ctl_axi_rresp[1]``) to +98.2 ps.

Sign-off of build us 4
----------------------

The whole sign-off run of ``signoff/mmu_top_unmapped_slverr.toml`` on build
us 4, in the working tree (``build/signoff/mmu_top-unmapped_slverr``):

::

    PASS  equiv        6 of 6 items passed, 90 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  frozen       5 of 5 items passed, 154 s
    FAIL  design       13 of 14 items passed, 154 s
            fail bench/runs: 13 runs (at most 12)
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  routing      6 of 6 items passed, 480 s
    PASS  bench        16 of 16 items passed, 727 s
    PASS  coverage     3 of 3 items passed, 796 s
    PASS  gatesim      26 of 26 items passed, 807 s
    PASS  drc          3 of 3 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 1208 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mmu_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mmu_top-unmapped_slverr: run once with --record, and commit it
    SIGNOFF FAIL mmu_top-unmapped_slverr (not signed off): 28 passed; failed: design, levels, record; not applicable: antenna, rebuilt, faults

- ``frozen``: ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
  ``outline`` 0 changes; goals: 0 cells added, removed, resized and moved,
  68 nets rerouted (at most 100).
- ``equiv``: 4,186 of 4,186 registers' next states, clocks and resets and
  2,722 outputs proved equal to the patched RTL's synthesized netlist; the
  taken flip-flops were matched to ``write_okay`` and ``read_okay`` without
  a setting.
- ``design``: the configuration listed 13 bench runs, the FAULT_COUNT top's
  12 and the new test; sign-off takes at most 12. The list now leaves out
  ``+test=random +seed=2``, which the project's own ECO bench runs with seeds
  1 to 3 (``make eco-tb ECO=unmapped_slverr``).
- ``levels``: the slice's GDS in the working tree had been written again
  (same DEF, a new file) after its own sign-off run, so no run of the slice
  had judged that file; with the slice unjudged, ``power`` counted each
  slice by its Liberty only and read 66.35 mW where the FAULT_COUNT top read
  215.11 mW with the slices' own runs. ``make signoff`` runs the slice first.
- ``record``: a recording run adds the configuration's row.

Own checks of build us 4
------------------------

``make check-own-eco ECO=unmapped_slverr`` on the sign-off run's netlist and
parasitics: every check passed.

- scan shift of every chain, and the 20 chains each as long as in the
  FAULT_COUNT top's own check; the taken flip-flops on no chain;
- the four-state reset: no control output unknown in the 2,200 cycles after
  a reset of 8 cycles, ``ctl_axi_bresp`` and ``ctl_axi_rresp`` now watched
  (with both taken flops' D left open in a copy of the netlist, the check
  failed on exactly those two ports);
- flat timing: setup +20.0 and +9.8 ps into and out of the slices at SS,
  hold +8.3 and +14.1 ps at FF, views within 0.6 ps of flat;
- the targets: 10 of 10;
- the views' LEF: 5,563 of 5,563 pins of the top;
- the spare check with the taken cells: 3,921 items passed, 33 taken cells
  recorded and in use, groups 15 to 17 partial; 35 groups and 13 in the
  control region counting them (10 without them), the farthest control
  register 12.3 um from a group (24.7 um from a group with every cell free);
- hold at the change's ends in both modes: six ends, the nearest
  ``ctl_axi_rresp[1]`` at +41.0 ps in func and +6.3 ps in shift;
- the FAULT_COUNT counter's proof on the patched copy;
- the mask layers, and their bad case (the base top's GDS against the
  FAULT_COUNT top's: 9,407 placements and 4 cell layouts differ, and the
  comparison fails).

Mask layers
-----------

``make eco-mask-layers ECO=unmapped_slverr`` on build us 4 against the
FAULT_COUNT top's GDS (the layers that read the same are left out here):

::

    cell placements: 442462 before, 442462 after, 0 differ
    cell layouts: 388 before, 388 after, 0 differ
    layer 19/0 M1 drawing: DIFFERS (247 shapes of difference, 0.0978 um2)
    layer 20/0 M2 drawing: DIFFERS (298 shapes of difference, 2.6229 um2)
    layer 21/0 V1 drawing: DIFFERS (247 shapes of difference, 0.0800 um2)
    layer 25/0 V2 drawing: DIFFERS (416 shapes of difference, 0.1348 um2)
    layer 30/0 M3 drawing: DIFFERS (300 shapes of difference, 4.2284 um2)
    layer 35/0 V3 drawing: DIFFERS (202 shapes of difference, 0.0873 um2)
    layer 40/0 M4 drawing: DIFFERS (149 shapes of difference, 5.1114 um2)
    layer 45/0 V4 drawing: DIFFERS (102 shapes of difference, 0.0588 um2)
    layer 50/0 M5 drawing: DIFFERS (75 shapes of difference, 4.8705 um2)
    layer 55/0 V5 drawing: DIFFERS (55 shapes of difference, 0.0422 um2)
    layer 60/0 M6 drawing: DIFFERS (32 shapes of difference, 4.5103 um2)
    layer 65/0 V6 drawing: DIFFERS (12 shapes of difference, 0.0123 um2)
    layer 70/0 M7 drawing: DIFFERS (7 shapes of difference, 1.8870 um2)
    mask layers that differ: 13 (19/0 M1 drawing; 20/0 M2 drawing; 21/0 V1 drawing; 25/0 V2 drawing; 30/0 M3 drawing; 35/0 V3 drawing; 40/0 M4 drawing; 45/0 V4 drawing; 50/0 M5 drawing; 55/0 V5 drawing; 60/0 M6 drawing; 65/0 V6 drawing; 70/0 M7 drawing)

Build us 3 kept the changed nets' global routes on M2 to M4 and changed the
same 13 layers, with 8 shapes of difference on M7 against us 4's 7: every
tapped net is routed again whole, and the old routes of the address
registers' outputs, the control reset, the write strobe and the clock
leaves ran up to M7. Build us 5 kept the tapped nets' wires through the
incremental route and gave us 4's final DEF byte for byte.

Bench
-----

``make eco-tb ECO=unmapped_slverr`` (3 threads, 281 s): 14 of 14 runs passed
in each simulator, with the workload figures equal to the unpatched
design's (32.00 bytes per cycle, hit latency 6, response latency 3).
``make eco-tb-bad ECO=unmapped_slverr`` ran the new test on the FAULT_COUNT
copy with the bench patch: it failed with 290 errors, among them

::

    cycle 24: ID in the first cycle after reset: register 000 reads 4b4d0001, expected 4b4d0002 under mask ffffffff
    cycle 2556: control read of 04c: OKAY, expected SLVERR
    the B of a write to 820 held behind the B of a write to 020: OKAY, expected SLVERR
    a read of 04c made at one edge with a write to 024: OKAY, expected SLVERR
    a write to 04c in the first cycle after a control reset: OKAY, expected SLVERR

Three RTL copies broken by hand, outside the make targets, each failed the
new test: the write response taken at the AW handshake (16 errors),
``IRQ_ENABLE`` decoded on five address bits (3 errors), and the read
response driven from the held read address (16 errors, once the test held a
read behind a waiting R).

CI
--

``make ci`` on a fresh clone of df64109 with an empty HOME and 6 cores,
beside a sign-off run: 9 of 10 steps passed in 20.8 minutes; the metal
revision's function step failed on the bench's run count (above). The ECO
steps took 156 s (FAULT_COUNT) and 306 s (metal revision) one after the other
on the top's cores.

Release 1.8
-----------

**Recording run.** ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of 565cc08, 81.6 minutes with 8 threads, beside a CI run:

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mmu_top-fault_count: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS mmu_top-unmapped_slverr: 30 passed; not applicable: antenna, rebuilt, faults, record

- Final DEFs: slice ff63e964..., top e8c1dddd..., FAULT_COUNT top
  bad7e527... (all three release 1.7's) and metal revision 348c1100...
  (build us 4's).
- Metal revision: setup +22.3 ps at SS, hold +1.9 ps at FF, workload power
  215.11 mW (the FAULT_COUNT top 215.11 mW), IR drop 1.25% (VDD) and 1.86%
  (VSS), coverage 99.83% of lines and 99.59% of branches, mutants 100% and
  95%; 0 cells added, removed, resized or moved and 68 nets rerouted.
- Own checks: the base's failed only ``check-margins`` (four stages); both
  ECOs' passed every check, the metal revision's with the spare check at
  3,921 items, the mask layers (13 layers, base layers the same) and their
  bad case.
- Equivalence (the project's own) of all four final netlists:
  EQUIVALENT.
- ``runs/signoff.csv`` gained the metal revision's 16 figures; the other
  configurations' rows did not change.

CI on fresh clones with an empty HOME and 6 cores, beside the recording
run: 565cc08 passed 10 of 10 steps in 22.1 minutes (both ECOs' function steps
after the top's, 145 and 320 s); e391724, with the FAULT_COUNT ECO's steps
moved to the slice's cores after the layout steps, passed 10 of 10 in 20.6
minutes, the top's own step taking 950 s of it.

**Comparison run.** ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of the records commit 879d2c6 (which holds the ECO stages' shared procedures
of ce5f067 and the CI change of e391724), 77.6 minutes with 8 threads:

::

    SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mmu_top-fault_count: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mmu_top-unmapped_slverr: 31 passed; not applicable: antenna, rebuilt, faults

The same four final DEFs and figures, every record check passed (17 or 18
items each), all four final netlists EQUIVALENT in the project's own
equivalence, the base's own checks failed only ``check-margins`` and both
ECOs' own checks passed. CI on a fresh clone of 879d2c6 beside it passed 10
of 10 steps in 18.6 minutes (the top's own step 814 s, the FAULT_COUNT ECO's
154 s after the layout steps' 193 s, the metal revision's 284 s after the
top's).
