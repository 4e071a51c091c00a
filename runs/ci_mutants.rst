CI with the mutant check at both levels
=======================================

Sign-off's mutant check runs in CI at both levels, now that the bench
passes. Each level's sign-off step (``lock,design,bench,coverage,mutants``)
runs in the background with its own ``--out`` folder and its own share of
the runner's cores (``CI_CORES``, all cores by default). Both logs are printed whole after
both steps end, and each level counts as one step. The layout steps through
global placement start when the slice's step ends and take its cores, while
the top's step runs on. Two short steps follow: the bench's twelve runs in
the four-state simulator with the slice lookup checks, and the lookup case
that those checks must fail.

Timed runs
----------

Both runs were made as CI makes them, on a fresh clone with the locked
limits beside it, by ``env -u HOME CI=true CI_CORES=3 bash .ci/run``. The
machine was shared with other work, so CI was given three of its 15 cores.
Run 1 placed the slice of the earlier floorplan, and run 2 the slice of the
52% outline (run top 15), which commit 53b760c carries.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 1, commit b77f675
     - Run 2, commit 53b760c
   * - split of the cores
     - 1 and 1, layout steps after both levels with 3
     - 1 and 2, layout steps on the slice's core after its step
   * - ``mmu_slice`` sign-off step
     - pass, 1,506 s
     - pass, 1,681 s
   * - ``mmu_top`` sign-off step
     - no verdict: ended at 2,852 s during the mutant runs (below)
     - pass, 1,854 s
   * - layout through global placement
     - pass, 232 s
     - pass, 479 s, from 1,681 s on
   * - bench runs with the lookup checks
     - pass, 11 s
     - pass, 22 s
   * - lookup checks on the bad case
     - pass (the case failed as expected), under 1 s
     - pass (the case failed as expected), under 1 s
   * - whole run
     - 3,095 s, 4 of 5 steps passed
     - 2,182 s, 5 of 5 steps passed

In run 1 the top's sign-off process ended without a verdict, a report or an
error line, after 48 of its mutant runs. The kernel logged no memory kill,
and the cause was not found. The top's mutant check was then run alone on
the same clone with two cores (``--only mutants``), and passed in 1,382 s
(30 of 30, control 20 of 20). A first start of run 2 showed up to four of
its processes running at once, because sign-off's ``-j`` does not bound the
groups that it runs side by side, so run 2 was bound to three CPUs with
``taskset``. Run 1 was not bound.

Run 2 ends with::

    sign-off of mmu_slice took 1681 s
    sign-off of mmu_top took 1854 s
    the layout steps took 479 s
    5 passed, 0 failed

Its sign-off steps gave the same figures as before: the slice's coverage 100%
of lines and branches and 30 of 30 mutants (control 19 of 20, survivor 100),
the top's coverage 99.8% and 99.6% and 30 of 30 mutants (control 20 of 20,
2 proved equivalent, 1 set aside).

Where the time goes
-------------------

Sign-off runs its bench, coverage and mutant groups side by side, and each
builds its own Verilator model of the bench with the whole top. The file
times of run 2 give the phases of the mutant checks:

.. list-table::
   :header-rows: 1

   * - Phase
     - ``mmu_slice``, 1 core
     - ``mmu_top``, 2 cores
   * - RTL read, mutants drawn and proved
     - 8.3 min
     - 5.2 min
   * - bench model built
     - 12.2 min
     - 12.2 min
   * - mutant runs
     - 7.3 min
     - 12.9 min

In run 1, with one core each, the top's first phase took 19 min. The bench
and coverage groups of run 2 ended after about 20 min at the slice and 18 min
at the top, so at few cores the three model builds of each level take most of
the time, and the mutant check is the last group to end. After run 1 left
the top's step alone for its last 22 minutes, run 2 gives the top two thirds
of the cores and moves the layout steps into the slice's share. At three
cores that put the slice's step and the layout steps (2,160 s) just behind
the top's step (1,854 s).

Neither run shows the time on a full runner. At three cores CI takes 36
minutes, and the runner's time must be measured there before CI's budget is
judged.
