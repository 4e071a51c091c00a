Resets run with seed 8
======================

The run ``+test=resets +seed=8`` failed at cycle 31,600 on every simulator,
which first read as a fault of the slice's write path after a core reset:

::

    cycle 31600: requests to pages 0 to 3 of sandbox 2 not answered after 20000 cycles;
    oldest: slice 0 write id 3 pid 2 va 000170760 len 0 size 5 burst 1 (request 4965)
    accepted at cycle 11621, east 0, R beats 0, W beats 1/0

Diagnosis
---------

A trace of slice 0 from the third core reset (cycle 9,530) to the failure
showed the slice's write buffer four beats behind its route queue's last
entry. After the reset the cluster port took nine W beats (bursts of 2, 4, 2
and 1) but five AWs that need ten (lengths 1, 2, 4, 2 and 1 beats, in AW
order). The first AW after the reset (ID 3, address 0x21c920, one beat) had
no beat at all: its only beat had been taken at cycle 9,531, two cycles
before the slice's reset acted, while its AW was still waiting.

The bench's flush on a core reset kept, and sent again, the W beats of writes
whose AW had not been taken, but only while such a write still stood in its
W queue. A write whose beats had all been taken ahead of its AW had already
left that queue, so its AW was sent again after the reset without data. The
slice then faulted the write (its page was unmapped by the table clear) and
waited for a beat to drop, and every later write of slice 0 waited behind it.
This is the behaviour the specification requires of the slice, so the fault
was in the bench.

Fix
---

On a core reset the bench now rebuilds its W queue from every write whose AW
was not taken, in AW order, each with all its beats to send again.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=resets +seed=8`` (Verilator)
     - fails at cycle 31,600
     - passes
   * - ``+test=resets``, seeds 1 to 40 (Verilator)
     - not run
     - 40 pass
   * - the twelve bench runs (``make tb-verilator``)
     - 11 pass
     - 12 pass
   * - sign-off ``bench``, ``coverage``, ``gatesim``, ``mutants``, slice
     - bench fails, the rest cannot judge
     - pass: coverage 100% lines and branches, 27 of 30 and 18 of 20 mutants
   * - the same, top
     - bench fails, the rest cannot judge
     - pass: 25 of 25 gate simulation items

The gate simulations from random and all-ones starts had also stopped at the
slice assertion ``reservations_within_table``, which judged the slice's
state before the first reset had reached it. The bench now turns the
design's own assertions off at time zero and on again once the first core
reset is released, and both levels' ``gatesim`` pass. No RTL was changed for
either fix.
