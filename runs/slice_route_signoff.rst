First route and sign-off of the slice
=====================================

Run L14 took the slice for the first time past global route: clock tree,
detailed route, fill, GDS and views, then the whole sign-off. Runs L15 to L17
mended what it found in the layout. All four are on the RTL of 0ebf1c3 with
``PMT_DEPTH`` 6.

.. image:: slice_final.png
   :alt: the routed slice of run L17, cells only: the four way SRAMs in the
         middle of the south edge, with the partial blockages of their pin
         channels beside them

Run L14
-------

The detailed route ended with no violation after six passes, and the GDS kept
its vias (182,336 on V2 and 68,508 on V3). Sign-off passed placement, grid,
macros, routing, DRC, LVS, electrical, clocks and the constraints checks, and
setup at every corner (+27.1 ps at SS). Hold failed at FF and TT:

::

    FAIL  slack        32 of 36 items passed, 154 s
            fail hold/func/FF: -0.007262 ns (at least 0), scan_in[0] to u_write_buffer.g_beat[11].data[5]$_DFF_P_/SI; 37 of 17216 endpoints miss, by 0.1037 ns in all
            fail hold/func/TT: -0.001394 ns (at least 0), scan_in[0] to u_write_buffer.g_beat[11].data[5]$_DFF_P_/SI; 1 of 17216 endpoints miss, by 0.001394 ns in all

The misses were short paths into the SRAM inputs, between neighbouring
write-buffer registers, and from input ports, each under 8 ps. The clock stage
had repaired hold to a margin of 5 ps on placement estimates, and the routed
wires took that away. The flow's own extraction read -5.7 ps at FF.

Sign-off also failed checks that the layout does not decide. The bench of the
slice is the top's testbench, which holds the table SRAMs, and the sign-off
configuration had no entry for ``fakeram7_2048x39``, so bench, coverage,
mutants, gate simulation, power and IR drop did not run:

::

    ERROR bench        0 of 1 items passed, 40 s
            error run: the bench does not build: %Error-MODMISSING: rtl/mmu_sram_2048x39.sv:10:3: Cannot find file containing module: 'fakeram7_2048x39'

The equivalence and RTL checks failed on the scan that is swapped in and
stitched after the floorplan, which the configuration did not list as
inserted, and the record check found no row for the slice in
``runs/signoff.csv``.

Run L15
-------

After detailed route the flow now extracts the routed wires and repairs setup
and hold on them, with 10 ps of margin for both, then routes the changed nets
again. The repair added 940 hold buffers. Sign-off then passed slack at every
corner, +25.8 ps of setup at SS and +2.0 ps of hold at FF:

::

    PASS  slack        36 of 36 items passed, 205 s

The flow read +10.1 ps of hold where sign-off read +2.0 ps, on an input port
path (``s_axi_wdata[102]`` into the write buffer). Both count the input delay
from the register nearest the mean clock arrival, and they chose different
registers, 8 ps apart. Port paths therefore keep less hold at sign-off than
the flow shows.

The clock check passed with little room: the slowest clock edge at the
typical corner was 58.55 ps against 60 ps, at
``u_responses.write_answer_id[3]$_DFF_P_/CLK``. That leaf also drove an
SRAM's clock pin of 25 fF, which the tree builder had not seen.

Run L16
-------

Three changes went into run L16:

- Each SRAM clock pin gets a copy of the nearest leaf buffer, driven from the
  same net, instead of joining the leaf itself. The tree aims at 40 ps of
  slew in place of 50, and its wires are routed on M4 and M5, whose values
  it is priced with.
- The wire estimates take the values fitted against the extraction of run
  L15 (:doc:`slice_rc_fit`).
- The repair on extracted wires is written with plain timing repair inside an
  incremental global route, followed by detailed route, in place of the
  router's own routed-repair command, so that the scripts keep to OpenROAD's
  commands. It added 1,127 hold buffers.

The sign-off configuration had meanwhile gained the table SRAMs and the
inserted scan, so the bench, power, IR drop, gate simulation, equivalence and
RTL checks ran for the first time, and all but IR drop passed. Timing passed
with +16.3 ps of setup and +7.4 ps of hold, and the slowest clock edge at TT
fell to 36.7 ps. Two checks of the layout failed:

::

    FAIL  electrical   11 of 13 items passed, 226 s
            fail slew/func/SS: 10 pins over; worst u_lookup.s3_word[1][16]$_DFF_P_/SE 0.3382 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 1032 s
            fail drop/VDD: 32.731 % (at most 1), 229 mV at u_lookup.g_way[0].u_sram.u_ram (66.727, 21.744)
            fail drop/VSS: 20.666 % (at most 1), 145 mV at u_lookup.g_way[1].u_sram.u_ram (77.657, 21.36)

The slew misses are on one branch of the scan enable tree, an INVx1 that
drives nine SE pins across 64 um. The functional constraints hold
``scan_en`` at 0, so the flow's timer gave that net no slew at all, and
sign-off reads it whatever its value. The drop is at the way SRAMs: no M6
strap crossed the SRAM row, and each SRAM was fed only down one or two M5
straps of 0.12 um from the row's top, over 20 um and more.

Coverage (86% of lines, 79% of branches, against 90%) and mutants (14 of 30
caught) failed on the testbench, and the record check on the missing row of
``runs/signoff.csv``. None of these is decided by the layout.

Run L17
-------

The repair after route now runs repair of slew and capacitance first, with
the case analysis on ``scan_en`` and ``test_mode`` lifted and then read
again. In the flow's timer with the enable free, the same ten pins read
336 ps, and the repair resized two cells. One M6 strap pair in two now
crosses the SRAM row, three pairs in all, and the SRAMs take M5 straps at
1.35 um in place of 5.4 um. The flow's own static analysis (uniform activity
of 0.1, 34 mW) read 62% of drop on VDD before and 0.7% after.

Every check of the layout passed in run L17: placement, grid, macros,
routing, DRC, LVS, parasitics, electrical, corners, slack, clocks, power and
IR drop, with the constraints' checks, equivalence and the RTL check:

::

    PASS  electrical   13 of 13 items passed, 321 s
    PASS  slack        36 of 36 items passed, 323 s
    PASS  ir           2 of 2 items passed, 1168 s
            drop/VDD 0.50329 % (at most 1), 3.52 mV at clkbuf_leaf_53_clk (91.368, 43.47)
    SIGNOFF FAIL mmu_slice (not signed off): 25 passed; failed: coverage, mutants, record

The placement moved with the new grid, and the repair found no slew or
capacitance miss to mend this time: with the enable free the flow's worst
slew was 238 ps, and sign-off's 241 ps, against 320 ps. The repair still runs
in every route, since the scan enable tree is placed anew each time.

.. list-table::
   :header-rows: 1

   * - Figure
     - L14
     - L15
     - L16
     - L17
   * - cells (no taps or fill)
     - 33,748
     - 34,688
     - 35,051
     - 34,572
   * - utilization
     - 57.0%
     - 57.5%
     - 57.8%
     - 57.5%
   * - global-route overflow (tracks)
     - 22
     - 22
     - 8
     - 7
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - setup at SS, sign-off (ps)
     - +27.1
     - +25.8
     - +16.3
     - +27.6
   * - hold at FF, sign-off (ps)
     - -7.3
     - +2.0
     - +7.4
     - +6.7
   * - slowest clock edge at TT, sign-off (ps)
     - 58.55
     - 58.55
     - 36.7
     - 41.1
   * - static drop on VDD, sign-off
     - not run
     - not run
     - 32.7%
     - 0.50%
   * - worst slew at SS, sign-off (ps)
     - within limits
     - within limits
     - 338 (limit 320)
     - 241
   * - 2,000 worst ends within 30 ps of extraction
     - 64.7%
     - 64.7%
     - 99.6%
     - 99.8%

The remaining failures are the testbench's: line coverage 86.1% and branch
coverage 79.3% against 90%, and 14 of 30 mutants caught (11 of 20 of the
control ones), with survivors in the responses, outstanding counts,
pseudo-LRU and shootdown control. The record check asks for the slice's row
in ``runs/signoff.csv``, which a run with ``--record`` writes once the slice
passes.

A later whole run on the same layout, after the bench had gained all eleven
of its runs, passed coverage and 26 checks in all, with the same slack and
drop. Mutants (20 of 30 caught) and the record row stand on the pending list:

::

    SIGNOFF OPEN mmu_slice (not signed off): 26 passed; open: mutants, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

What was not checked
--------------------

In runs L14 and L15 the bench did not build under sign-off, so power, IR
drop, gate simulation, coverage and mutants were not measured there. Setup
and hold paths that touch the way SRAMs rest on their typical-only timing
view and are estimates. The kit has no antenna rules, so no antenna check was
possible. Sign-off's DRC ran on 36 of the die's 144 windows of 10 um.
