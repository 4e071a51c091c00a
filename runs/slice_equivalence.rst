Equivalence at PMT_DEPTH 6
==========================

The equivalence check of the placed slice passed in 40 s on the RTL of
98c3daa with ``PMT_DEPTH`` 8. Once the RTL set ``PMT_DEPTH`` to 6 (04948b7),
the check of the placed netlist (run L11) ended without an answer, which CI
counts as a failure:

::

    diagnosis: suspect: u_write_buffer.drop_done$_DFF_P_ (DFFHQNx1_ASAP7_75t_R) net at its data
    diagnosis: suspect: u_write_buffer.drop_index[0]$_DFF_P_ (DFFHQNx1_ASAP7_75t_R) net at its data
    diagnosis: no trace: runs made paired registers differ, but no port showed it; 500 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 524 s

The same happens on the synthesized netlist, before any layout step, so
neither scan nor repair is the cause. The same RTL synthesized with
``PMT_DEPTH`` 8 proves equal in 10 s:

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - ``PMT_DEPTH``
     - Job
     - Result
   * - E1
     - placed (L11)
     - 6
     - reset named, 600 s
     - no answer at 524 s
   * - E2
     - synthesized
     - 6
     - reset named, 300 s
     - no answer at 300 s
   * - E3
     - synthesized
     - 6
     - registers compared by name
     - no answer: 1,586 registers of the reference have no partner
   * - E4
     - synthesized, ``-provable``
     - 6
     - reset named, 300 s
     - no answer at 300 s
   * - E5
     - synthesized
     - 6
     - reset named, registers without reset free after it, 1,500 s
     - no answer at 1,322 s
   * - E6
     - synthesized
     - 8
     - reset named, 300 s
     - equal, in 10 s

The suspects are all in the write-data buffer, whose ``2 * PMT_DEPTH`` beats
are 12 at a depth of 6. Its indices then have states that are never reached,
and the checker finds no relation between the two designs' registers within
its budget. This is open: CI's equivalence step fails until the buffer's
indices are written so that every state is reachable, or the depth is a
power of two again.

Fix
---

The pointer values that no state reaches were read through indexing, which
leaves such a read undefined, so synthesis was free to choose its value and
the netlist matched the RTL only on the reachable states. The write buffer
now reads its beats and route entries through and-or selects, in which a
pointer beyond the last entry reads zeros (RTL 0ebf1c3). No state value is
then left to a free choice, and the check needs no reachability.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - ``PMT_DEPTH``
     - Job
     - Result
   * - E7
     - placed, RTL 0ebf1c3
     - 6
     - reset named, 600 s
     - equal (EQUIVALENT, exit 0)

The placed netlist of E7 had 30,722 cells, setup WNS +68.3 ps at the slow
corner and hold +0.5 ps at the fast corner, on estimated wires.
