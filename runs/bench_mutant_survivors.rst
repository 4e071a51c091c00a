Mutants that survived the bench
===============================

Once the resets run passed, sign-off's mutant check passed on both levels
(27 of 30 and 18 of 20 control mutants caught at each level), and named ten
survivors. Each got a check in the bench, from the behaviour that the
specification requires and the mutant breaks. No run was added, and no RTL
was changed.

.. list-table::
   :header-rows: 1
   :widths: 12 38 36 14

   * - Survivor
     - Mutation
     - Check added
     - Caught
   * - slice 6
     - set 203's pseudo-LRU tree also updated by hits in set 201
     - ``+test=replacement``: every set of every slice hits its four pages
       in its own order before a fifth fill, against a tree pseudo-LRU
       model; hits and misses are told apart by latency
     - yes
   * - slice 7
     - the shootdown scan reads every entry of way 2 as corrupt and clears
       it
     - ``+test=replacement``: after two shootdowns every page outside their
       ranges must still hit
     - yes
   * - slice 29
     - entry 4's merge decision reads entry 5's state
     - ``+test=pmt_full``: a second read of a page whose fault waits in one
       entry while its neighbour walks must walk again, for every entry
       position
     - yes
   * - slice 100 (control)
     - a pending scan write ignored when a way write is chosen
     - lookup checks bound into every slice (below)
     - no: not reachable from the ports, and the checks hold in every run
   * - slice 101 (control)
     - set 233's tree updated by the fills of every other set
     - ``+test=replacement`` model, with a way invalidated by an injected
       error, which must not count as a use
     - yes
   * - top 0
     - the leaf corrector of bank 0 never corrects data bit 31
     - ``+test=ecc``: control reads of a word with one flipped bit at each of
       its 39 bits, in every bank, must come back corrected, and
       ``TABLE_CORRECTED`` must count exactly 195
     - yes
   * - top 4
     - the walker's stop for a shootdown inverted
     - ``+test=shootdown``: a write that misses as a shootdown starts is
       answered before lookup stops or after it resumes, never during the
       scans
     - yes
   * - top 20
     - the clear of ``TABLE_UNCORRECTABLE`` lasts two cycles
     - ``+test=ecc``: clears of both counters at the same point after one
       walk that counts in both must keep or lose its errors alike
     - yes
   * - top 100, 105 (control)
     - set-specific tree updates in slice 1
     - ``+test=replacement`` model
     - yes

Slice survivor 100 would turn a scan's invalidation into a write of fill
data, but only when a way write is queued while a scan write is pending. At
the ports that cannot happen: the flip waits until the way-write queue is
empty and lookup has stopped, and the top sends no fill until every slice has
scanned (the specification, section Shootdown in the slice). It stays a known
survivor of the slice's control mutants.

Survivor 100, the lookup checks
-------------------------------

The argument above is now checked in simulation. ``tb/slice_checks.sv`` binds
three assertions into every instance of the slice's lookup: no way write is
queued while a scan write is pending, none is queued while the slice scans at
all (a scan read in S1 to S3 or a scan write pending), and no way write is
taken beside a pending scan write. Each instance counts the cycles that the
first two judged and prints them after the run. Sign-off's design check
refuses a bench that binds into the design (``bench/inside``), so the checks
are not among the files that sign-off's bench reads (``tb/mmu_tb*.sv``). They
run in the project's own runs of the same twelve runs, which compile
``tb/files.f``: in Verilator, in the four-state simulator and from random
starts (``make tb``), and CI runs them in the four-state simulator. Gate-level
runs and the mutant check's flattened slice have no lookup module and run
without them.

The runs below were made on the bench of commit 3e03f7e (the RTL of the
freeze, with the two-round control reset step of R2-6) in
``build/h_bench/tb``. Every run passed with no assertion failure, in
Verilator, in the four-state simulator and from random starts 1 and 2, and
the four slices judged these cycles (summed, identical in both simulators):

.. list-table::
   :header-rows: 1

   * - Run
     - Scan cycles
     - With a scan write pending
   * - ``test=shootdown``
     - 27,938
     - 86
   * - ``test=replacement``
     - 2,520
     - 516
   * - ``test=pmt_full``
     - 2,076
     - 16
   * - ``test=random``, seeds 1, 2, 3
     - 2,065, 2,065, 2,064
     - 1, 1, 0
   * - ``test=resets,seed=8``
     - 1,032
     - 0
   * - the other five runs
     - 0
     - 0

The mutant was also applied by hand to a copy of the RTL in
``build/h_bench/mutant100`` (``~scan_write_pending`` taken out of
``take_way_write``, line 101 of ``mmu_slice_lookup.sv``). The twelve runs
passed on that copy in Verilator with the checks holding and the same cycle
counts, as they must if no run reaches the state in which the mutant acts.
The lookup case ``tests/cases/lookup_fill_during_scan_tb.sv`` drives the
lookup alone and queues a way write in the cycle after a scan read of a set
that holds an in-range page. ``make tb-checks-bad`` runs it and requires both
queue checks to fire and the case to end. On ``rtl/`` they fire (once beside
the pending scan write, four times during the scan) and the third check
holds, because the lookup serves the scan write first. On the mutant copy
(``TB_CASE_RTL=build/h_bench/mutant100/rtl``) the third check fires too::

      1 ERROR: tb/slice_checks.sv:20: a way write is queued while a scan write is pending
      4 ERROR: tb/slice_checks.sv:24: a way write is queued while the slice scans
      1 ERROR: tb/slice_checks.sv:28: a way write is taken while a scan write is pending
      1 LOOKUP CASE END

The survivor stays listed, since the checks hold in every run.

Three checks rest on readings of the specification that go beyond its
words. The replacement model takes the usual tree pseudo-LRU rule (the victim
lies in the half not used last, and within it is the way not used last). The
counter-clear check takes it that one walk counts its errors in both counters
in the same cycle and that both clears act at the same point after their
writes. The shootdown check takes it that the scan lasts at least 256
cycles, one set a cycle.

.. list-table::
   :header-rows: 1

   * - Sign-off ``mutants``
     - Before
     - After
   * - slice, all
     - 27 of 30
     - 30 of 30
   * - slice, control
     - 18 of 20
     - 19 of 20
   * - top, all
     - 27 of 30
     - 30 of 30
   * - top, control
     - 18 of 20 (2 proved equivalent)
     - 20 of 20 (2 proved equivalent, 1 set aside)

The same work made the model cases M1, M3, M4, M5, M6 and M7 of the Protocol
models document directed steps with checks of their expected outcomes in the
runs that the design review names. The longest run, ``+test=replacement``,
grew from 19 to 30 us of simulated time (10 s of CPU in Verilator at -O0).

The bench with the lookup checks and the two-round control reset step was
checked again by sign-off in CI, on a fresh clone of commit 53b760c (run 2 of
the run record CI with the mutant check at both levels). The bench, coverage
and mutant checks read only the RTL and the bench, not the layouts, whose
floorplans are being redrawn:

.. list-table::
   :header-rows: 1

   * - Check
     - ``mmu_slice``
     - ``mmu_top``
   * - bench, twelve runs
     - pass
     - pass
   * - coverage, lines and branches
     - 100% and 100%
     - 99.8% and 99.6%
   * - mutants, all
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 19 of 20, survivor 100
     - 20 of 20 (2 proved equivalent, 1 set aside)
