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
     - none
     - no: not reachable from the ports (below)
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
data, but only when a way write is queued while the slice scans. At the ports
that cannot happen: the flip waits until the way-write queue is empty and
lookup has stopped, and the top sends no fill until every slice has scanned
(the specification, section Shootdown in the slice). It stays a known
survivor of the slice's control mutants.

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
