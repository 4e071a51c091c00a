Clean build and whole sign-off of both levels
=============================================

Both levels were built from a fresh clone, with an empty build folder and 8
threads for the layout tools: ``make views`` (the slice to GDS and views, then
the top), then the top's drop analysis and wire fit. The build took 305 s.
Every DEF of both levels from floorplan to final, the synthesized and final
netlists, the SPEF files and the slice's views came out with the same sha256
as the working build, and the GDS files differ only in their date fields. The
slice is layout L17 again. The top was then rebuilt with the route-stage rule
of :doc:`top_08_ready_outputs` (layout top 11).

The whole sign-off runs followed, one at a time, from that clone: the slice
at commit 1456eee, the top at 8eda01b with ``--record``. The slice's first
run on the clean build (with ``--record``) failed only on the pending row of
its record check, which then had nothing under it; the row was removed and
the run repeated.

Slice
-----

The run took 11 minutes::

    PASS  slack        36 of 36 items passed, 123 s
    PASS  bench        15 of 15 items passed, 277 s
    PASS  coverage     3 of 3 items passed, 394 s
    PASS  gatesim      24 of 24 items passed, 435 s
    PASS  drc          3 of 3 items passed, 444 s
    PASS  mutants      2 of 2 items passed, 517 s
    PASS  ir           2 of 2 items passed, 533 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

The run took 31 minutes, 7 of them in DRC and 5 in the drop analysis::

    PASS  gatesim      24 of 24 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  slack        36 of 36 items passed, 563 s
    PASS  drc          3 of 3 items passed, 1019 s
    PASS  mutants      2 of 2 items passed, 1023 s
    PASS  ir           2 of 2 items passed, 1621 s
    PASS  routing      6 of 6 items passed, 1831 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mmu_slice``
     - ``mmu_top``
   * - setup at SS, both modes
     - +27.6 ps
     - +13.4 ps
   * - hold at FF, both modes
     - +6.7 ps
     - +11.4 ps
   * - port-register skew at SS (limit 46.9 ps)
     - 11.3 ps
     - 21.3 ps
   * - clock slew at TT (limit 60 ps)
     - 41.1 ps
     - 26.4 ps
   * - static drop, VDD and VSS
     - 0.50%, 0.48% (limit 1%)
     - 1.30%, 1.26% (limit 2%)
   * - power on the workload at TT
     - 37.3 mW
     - 216.9 mW
   * - coverage, lines and branches
     - 100%, 100%
     - 99.8%, 99.6%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - synthesized cells
     - 26,421
     - 11,501

Repeat with make signoff
------------------------

A second fresh clone at commit 42add99, with an empty build folder, ran
``make signoff`` whole: both levels to GDS and views, the slice's sign-off,
the top's, and the own checks, in 53 minutes. Both levels gave SIGNOFF PASS
again, the record check compared every figure of ``runs/signoff.csv`` and
passed at both levels, and every figure above and below came out the same.
``make signoff`` ends with exit status 2 only because the own targets check
fails on the top's starting utilization::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing at final: pass
    FAIL  utilization mmu_top      28.1 % at the floorplan, the target is 52 %
    make: *** [Makefile:25: signoff] Error 2

Bench checks on the current bench
---------------------------------

The bench gained the checks of :doc:`bench_mutant_survivors` after commit
42add99. Sign-off's bench, gate simulation, coverage and mutant checks were
run again on commit 86fdaef, with the same netlists, and pass at both
levels:

.. list-table::
   :header-rows: 1

   * - Check
     - ``mmu_slice``
     - ``mmu_top``
   * - bench, 12 runs
     - 15 of 15 items
     - 15 of 15 items
   * - gatesim
     - 24 of 24 items
     - 24 of 24 items
   * - coverage, lines and branches
     - 100%, 100%
     - 99.8%, 99.6%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

Own checks
----------

``make check-own CHECK_STAGE=final`` on the same clone then read both runs'
netlists and parasitics:

::

    SCAN SHIFT PASS: 4 chains, 8503 flip-flops
    SCAN SHIFT PASS: 20 chains, 38153 flip-flops
    RESET FOUR-STATE PASS: no control output unknown in the 300 cycles after a reset of 8 cycles
    RESET FOUR-STATE PASS: no control output unknown in the 2200 cycles after a reset of 8 cycles
    PASS setup into the slices: worst slack 27.3 ps, 0 endpoints below 0, worst path m1_axi_arready -> u_slice1/u_read_issue.skid_data[47]$_DFFE_PP_/D
    PASS setup out of the slices: worst slack 25.6 ps, 0 endpoints below 0, worst path u_slice0/reset_n$_DFF_P_/QN -> m0_axi_rready
    PASS hold into the slices: worst slack 3.8 ps, 0 endpoints below 0, worst path s3_axi_awaddr[22] -> u_slice3/u_write_request.g_entry[1].data[26]$_DFF_P_/D
    PASS hold out of the slices: worst slack 48.1 ps, 0 endpoints below 0, worst path u_slice0/u_write_issue.main_data[42]$_DFFE_PP_/QN -> u_east0.u_aw.held_data[9]$_DFF_P_/D
    PASS port-register skew clk: worst 34.0 ps from the mean (limit 46.9 ps) at u_east0.u_aw.held_valid$_DFFE_PP_/CLK (390.8 ps), 0 of 22928 port registers over
    PASS  ir_drop_pct VDD          mmu_slice 0.503 + mmu_top 1.3 = 1.8 %, at most 3
    FAIL  utilization mmu_top      28.1 % at the floorplan, the target is 52 %
    PASS  channels                 u_slice3-u_slice2 11.47, u_slice2-u_slice1 11.47, u_slice1-u_slice0 11.47 um, at most 12
    targets: 7 passed, 1 failed

The flat timing lines at SS come first and the hold lines are at FF. The
top's starting utilization is the one miss, listed in the pending list. The
parasitics line of flat timing now leaves out 623 drivers that reach no load
(619 unused carry outputs of half and full adders and the four ignored
address bits of the control port); a driver with a load and no wire still
fails it, as its bad case shows.

Not run here: ``make model`` (the protocol models, outside CI) and the
slice's equivalence run of CI. Sign-off's ``equiv`` and ``rtl`` checks passed
on both levels with ``scan_en`` at 0, and its notes say that the ``rtl``
comparison is not a full proof: 817 of the slice's 26,427 compare points and
13 of the top's 18,804 rest on 20,000 random cycles.
