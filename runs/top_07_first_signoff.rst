Top, first whole sign-off runs
==============================

``make signoff-top`` builds the top to GDS and runs the whole sign-off with
the slices as hardened blocks. These are its first whole runs, on the slice's
routed views and GDS as its flow left them. A second run was stopped early,
when the top's netlist turned out older than its RTL (see run 3).

Run 1
-----

The layout of this run is that of :doc:`top_06_row_straps`, with the table
SRAMs joined to the nearest ungated leaf and the platform's wire values. The
run took 49 minutes::

    SIGNOFF FAIL mmu_top (not signed off): 18 passed; failed: coverage, mutants, gatesim, equiv, rtl, structure, crossings, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

It passed placement, grid, macros, routing (no router violation), DRC (no
marker beyond the stock classes), LVS, power, IR drop (8.14 mV, 1.16%),
parasitics, corners, constraints, exceptions and the bench goals (32 bytes a
cycle, hit latency 6, response latency 3). Setup met at every corner, +19.4 ps
at SS.

Failures that the layout decides, and their fixes:

- ``slack``: hold at FF missed by 0.2 ps, from ``s2_axi_awid[2]`` into
  ``u_slice2``. The slice's views had changed between the top's build and
  the run, so the top was timed on views that it was not repaired on.
- ``electrical``: three pins over the 320 ps slew limit at SS, the worst
  ``_13685_/B`` at 364.7 ps. Their net is ``test_mode`` inverted into the reset
  gates, 174 um long from an INVx1. Case analysis holds it constant, and the
  repair leaves such nets alone, so the clock stage now gives a driver of
  size 4 to every long constant net (4 nets in run 2).
- ``clocks``: three clock pins over 60 ps of slew at TT, the worst 117.49 ps
  at ``u_east1.u_r.held_valid$_DFFE_PP_/CLK``. Its leaf also drove the clock
  pins of the four leaf banks. Each SRAM now gets a leaf buffer of its own
  (:doc:`top_05_clock_tree`).

Failures that other files decide, each with its cause:

- ``levels``: no run of the slice's own has judged the slice's GDS. It will
  pass once the slice's whole run passes or is open on the same GDS.
- ``record``: ``runs/signoff.csv`` has no row for the top. A run with
  ``--record`` writes one.
- ``equiv`` and ``rtl``: 4,141 registers and ``scan_out[16]`` to
  ``[19]`` differ, because the scan chains stitched after placement were not
  listed as inserted. The configuration lists them since 1392335. ``rtl``
  also fails on ``m_axi_rlast`` of every slice: synthesis joined the register
  ``east_rlast[N]`` with ``u_eastN.u_r.held_data[0]``, which sign-off cannot
  pair with the RTL.
- ``structure``: ``ctl_axi_bresp`` and ``ctl_axi_rresp`` are constant (always
  OKAY) and ``ctl_axi_araddr[1:0]`` and ``ctl_axi_awaddr[1:0]`` are unread,
  both as the interface specifies; they need ``[[allow]]`` entries with
  those reasons.
- ``crossings``: ``rst_n`` and ``rst_ctl_n`` into the two reset synchronizers
  need ``[[crossing]]`` entries of the reset scheme.
- ``gatesim``: the workload fails from random and all-ones starts on the
  synthesized netlist as well as the final one, at the assertion
  ``reservations_within_table`` in ``mmu_slice_admission.sv``.
- ``coverage`` (83.8% of lines, 76.4% of branches, against 90%) and
  ``mutants`` (14 of 30 and 11 of 20 caught): the top's bench.

.. list-table:: Run 1, the figures that the layout decides
   :header-rows: 1

   * - Figure
     - Run 1
   * - placed cells (no taps or fill)
     - 32,185
   * - cell area
     - 3,996.1 um2
   * - wire
     - 807,370 um
   * - router violations, DRC markers
     - 0, 0
   * - setup at SS
     - +19.4 ps
   * - hold at FF
     - -0.4 ps
   * - clock latency, skew, port skew
     - 382.5, 48.3, 41.6 ps
   * - slowest clock edge at TT
     - 117.5 ps
   * - IR drop
     - 1.16%

.. image:: top_07_first_signoff.png
   :alt: the routed top of run 3, cells only: the four slices in the west
         column, the five table SRAMs in the east, the top's cells in the
         strips, the turning columns and the SRAM pin channels

Run 3
-----

The synthesis target of the top fails since the design description lists
the slice among its macros (0ebf1c3): the synthesis script then reads a
Liberty file of that name from the platform. Runs 1 and 2 therefore used the
top's netlist of 00:48, older than 6d84082, which gave the east registers a
reset ``last`` bit; ``rtl`` failed on exactly those four registers. Run 3 uses
a netlist synthesized from the current RTL with the same script and the
macros less the slice (11,510 cells), and the flow of 0cd28d3 and 2c11e46:
fitted wire values, stage margins of 80, 6 and 0 ps, a leaf buffer for each
SRAM and stronger drivers on long constant nets. It took about 40 minutes once
it had the lock::

    SIGNOFF FAIL mmu_top (not signed off): 22 passed; failed: coverage, mutants, gatesim, structure, crossings, ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

``equiv``, ``rtl``, ``slack``, ``electrical`` and ``clocks`` now pass. The one
failure that the layout decides is the static drop:

::

    FAIL  ir           1 of 2 items passed, 2261 s
            fail drop/VDD: 2.0294 % (at most 2), 14.2 mV at u_slice3 (95.375, 31.578)

Sign-off now takes each slice's power from the slice's own run (37.3 mW,
216.9 mW in all against 67.6 mW in run 1) and draws it at one node of the
slice's M6 pins near its middle. The largest currents around that node run
through one M6 to M7 via (3.4 mA), up the M7 strap to the nearest M8 strap,
and along M8 for up to 10 um to the nearest M9 strap. The mesh on M8 and M9
now has a pitch of 10.8 um instead of 21.6; these layers carry no signals.
The flow's own analysis takes the kit's sheet resistances, as sign-off does,
and the slice's 37.3 mW, and still feeds the mesh at the planned 43.2 um
grid: it reads 5.14 mV (0.73%) on the new mesh. Sign-off's power, IR drop and
levels checks alone, on that layout, read::

    PASS  ir           2 of 2 items passed, 832 s
    figures: power_mw=216.88

with 9.11 mV (1.30%) on VDD and 8.79 mV on VSS, and ``levels`` open, since
the slice's own run is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
     - Run 4
   * - placed cells (no taps or fill)
     - 32,185
     - 32,753
     - 32,685
   * - cell area (um2)
     - 3,996.1
     - 4,068.2
     - 4,062.2
   * - wire (um)
     - 807,370
     - 814,314
     - 814,254
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup at SS (ps)
     - +19.4
     - +7.7
     - +5.8
   * - hold at FF (ps)
     - -0.4
     - +11.4
     - +12.7
   * - clock latency, skew, port skew (ps)
     - 382.5, 48.3, 41.6
     - 366.9, 28.9, 20.8
     - 370.1, 29.9, 21.2
   * - slowest clock edge at TT (ps)
     - 117.5
     - 26.5
     - 26.5
   * - power (mW)
     - 67.6
     - 216.9
     - 216.9
   * - IR drop
     - 1.16%
     - 2.03%
     - 1.30%

The project's flat timing at the final stage (``make check-flat
CHECK_STAGE=final``) on run 3's netlists and parasitics met setup and hold
across the slice boundary at SS and FF (hold into the slices +3.6 ps at FF,
setup out of them +10.0 ps at SS) and port-register skew (32.5 ps at SS
against 46.9), with the slices' registers 10 to 15 ps ahead of the top's at
SS. It still failed, because it counts 623 output pins with no load (619
unused carry outputs of full adders and the four unread control address
bits) as unannotated drivers.

Still failing and not decided by the layout, as in run 1: ``levels`` (the
slice's own run then said FAIL), ``record``, ``structure``, ``crossings``,
``gatesim``, ``coverage`` and ``mutants``.

Run 4
-----

Run 4 judged the layout with the mesh at 10.8 um, on the slice's views and
GDS of its run L17, with the configuration's new entries for the constant
control responses, the ignored address bits and the reset crossings. It took
36 minutes::

    SIGNOFF FAIL mmu_top (not signed off): 21 passed; failed: coverage, slack, clocks, electrical; open: bench, mutants, gatesim, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every check that the layout decides passes: placement, grid, macros,
routing, DRC, LVS, power, IR drop (9.11 mV, 1.30%), parasitics, corners,
setup (+5.8 ps) and hold (+12.7 ps) in both modes at every corner, clock
slew (26.5 ps at TT) and port skew, and the electrical limits. ``slack``,
``clocks`` and ``electrical`` fail only on their rows in the pending list,
which name the misses of run 1 and under which nothing fails now::

    FAIL  slack        36 of 37 items passed, 749 s
            fail pending/*: nothing fails under the pending row mmu_top:slack: remove the row

``coverage`` stops with an error because the bench run ``test=resets,seed=8``
fails (a write accepted near the end of the table clear never gets its B),
which the pending list has under ``bench``. ``structure`` and ``crossings``
pass with the configuration's new entries. ``levels`` is open because the
slice's own run is open, and ``record`` because ``runs/signoff.csv`` has no
row for the top yet.
