Equivalence of the final netlists
=================================

The release sign-off of 35831cf passed its comparison of each level's
synthesized netlist against the RTL, but not as a full proof. Its solver left
some registers' next states undecided, and these rest on 64 random runs of
20,000 cycles that found no difference. Every output, clock, reset and macro
input was proved at both levels. The comparison of the final netlist against
the synthesized netlist proved every register, so the open points lie between
the RTL and synthesis. The report lines of that run:

::

    mmu_slice  rtl     7686 of 8503 registers' next states proved equal to the RTL
    mmu_slice  rtl     not a full proof: 817 of 26427 compare points rest on 20000 random cycles
    mmu_slice  equiv   8503 of 8503 registers' next states proved equal to the synthesised netlist
    mmu_top    rtl     4139 of 4147 registers' next states proved equal to the RTL
    mmu_top    rtl     not a full proof: 8 of 18804 compare points rest on 20000 random cycles
    mmu_top    equiv   4147 of 4147 registers' next states proved equal to the synthesised netlist

The open points are listed one per line in the ``rtl/points.txt`` of each
level's sign-off folder, all as undecided registers. The ``equiv/points.txt``
beside it is empty.

Open points
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Points
   * - ``mmu_slice``
     - ``stat_ecc_error``
     - 1
   * - ``mmu_slice``
     - ``u_admission.released[2:0]``
     - 3
   * - ``mmu_slice``
     - ``u_lookup.s1_ways[2]``, ``u_lookup.scan_write_pending``,
       ``scan_write_set[7:0]``, ``scan_write_ways[3:0]``
     - 14
   * - ``mmu_slice``
     - ``u_plru.hit_q``, ``hit_way_q[1:0]``
     - 3
   * - ``mmu_slice``
     - ``u_pmt.g_entry[0:5]``: ``addr_q[33:0]``, ``pfn_q[12:0]``,
       ``len_q[7:0]``, ``pid_q[5:0]``, ``id_q[3:0]``, ``size_q[2:0]``,
       ``burst_q[1:0]``
     - 420
   * - ``mmu_slice``
     - ``u_pmt``: ``state[0:5][1:0]``, ``code[0:5][1:0]``,
       ``older[0:5][5:0]``, ``valid``, ``walk_request``, ``write``,
       ``report``, ``routed``, ``dropped`` (each ``[5:0]``)
     - 96
   * - ``mmu_slice``
     - ``u_way_writes.g_slot[0:3]``: ``data_q[33:0]``, ``set_q[7:0]``,
       ``ways_q[3:0]``, ``fill_q``, and ``u_way_writes.slot_valid[3:0]``
     - 192
   * - ``mmu_slice``
     - ``u_write_buffer``: ``route_count[2:0]``, ``route_tail[2:0]``,
       ``route_entry_index[0:5][2:0]``, ``route_entry_drop[5:0]``
     - 30
   * - ``mmu_slice``
     - ``u_read_issue`` and ``u_write_issue``: ``main_data[37:25]``,
       ``skid_data[37:25]``, ``main_valid``, ``skid_valid``
     - 56
   * - ``mmu_slice``
     - ``u_read_outstanding.issue_q``, ``u_write_outstanding.issue_q``
     - 2
   * - ``mmu_top``
     - ``u_walk_pipeline.directory_parity``, ``directory_syndrome[1:0]``
     - 3
   * - ``mmu_top``
     - ``u_walk_pipeline.leaf_parity[3:0]``, ``leaf_syndrome[19]``
     - 5

The slice has 817 points and the top has 8. The top's points include the
leaf banks' parity and one leaf syndrome bit as well as the directory's.

Runs
----

The project's equivalence check proves a netlist against the RTL as a
sequential design. After four cycles with ``rst_n`` low, with ``scan_en``
held at 0 and the scan outputs removed from both sides, every output and every
input pin of a macro or black box must match the RTL for any input sequence.
Registers are not paired by name, so the registers of the table are not
compare points of their own. Their values are covered wherever they reach a
compared pin. The proof comes with a certificate, which the checker verified.

The runs used the copy of the release build in
``/var/cache/kumasi/h_equiv_build``. Its final DEFs and synthesized netlists
have the sha256 values given in sign-off's report. The working tree was at
b181e92, whose RTL, design descriptions and tool includes are those of
35831cf. The layout stages were not run again (``make -o`` on the stage's
database), and the checker had 6 threads. Run E8 used the placed-netlist
target as committed. E10 to E13 used the include with the stage as a
parameter, which adds ``make equiv-final-slice`` and ``make equiv-final-top``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Netlist
     - Result
     - make (s)
     - Checker (s)
   * - E8
     - ``mmu_slice``
     - placed
     - equal (exit 0)
     - 7.7
     - 6.6
   * - E9
     - ``mmu_top``
     - placed
     - netlist refused (exit 3)
     - 2
     -
   * - E10
     - ``mmu_slice``
     - placed
     - equal (exit 0)
     - 8.9
     - 7.7
   * - E11
     - ``mmu_top``
     - placed
     - equal (exit 0)
     - 4.1
     - 3.2
   * - E12
     - ``mmu_slice``
     - final
     - equal (exit 0)
     - 7.0
     - 5.8
   * - E13
     - ``mmu_top``
     - final
     - equal (exit 0)
     - 4.0
     - 2.9

E9 failed because the top lists ``scan_out`` last in its port list. The
target took the scan outputs out of that list only where a comma followed
them, so the port was left without a direction. The include now also removes
a last port. CI checks only the slice, so this had not shown before.

The final netlists are written without taps and fill, so the routed netlist
needs no other change. Its scan chains are stitched, and they are held out of
function by ``scan_en`` at 0 as in the placed netlist. The report of E13:

::

    "verdict":"EQUIVALENT","exit_code":0
    "comparison":{"compare_points_comparable":6525,"compare_points_compared":6525,"sat_result":"UNSAT","differences_found":0, ...}
    "counted":{"outputs_compared":2722,"box_pins_compared":3641,"stores":[4201,4201], ...}

.. list-table::
   :header-rows: 1

   * - Level
     - Compared points
     - Outputs
     - Macro and box pins
     - Other
     - State elements
   * - ``mmu_slice``, placed and final
     - 1,020
     - 738
     - 180 (4 SRAMs)
     - 102
     - 8,537 (8,503 flip-flops, 34 clock gates)
   * - ``mmu_top``, placed and final
     - 6,525
     - 2,722
     - 3,641 (5 SRAMs, 4 slices)
     - 162
     - 4,201 (4,147 flip-flops, 54 clock gates)

The other points number three per clock gate at both levels. A structural
trace of both levels' placed and final netlists was run with a script outside
the repository. It follows each of the 825 registers forward through every
cell, with scan pins left out. Each one reaches at least one output or macro
or slice input pin. No register of the table is therefore unread and outside
the check.

Coverage of the open points
---------------------------

.. list-table::
   :header-rows: 1

   * - Points
     - Sign-off of 35831cf
     - Placed netlist (E10, E11)
     - Final netlist (E12, E13)
   * - ``mmu_slice``, 817 registers
     - 20,000 random cycles
     - proved at outputs and macro pins
     - proved at outputs and macro pins
   * - ``mmu_top``, 8 registers
     - 20,000 random cycles
     - proved at outputs, SRAM and slice pins
     - proved at outputs, SRAM and slice pins

What stays unproved
-------------------

These items are outside every check that was run:

- The one-to-one correspondence of these 825 registers with the RTL's. Sign-off
  left it undecided, and the project's check does not claim it. A variant of
  the job that pairs registers by name was run by hand on the slice's final
  netlist. It ended without an answer after 50 s because the RTL reference
  carries generated register names, so the registers could not be paired. A
  difference that stays inside a register and never reaches a compared pin
  could only be seen through the scan chain.
- Scan shift. ``scan_en`` is held at 0 and ``scan_out`` is left out, so the
  chains are covered by the scan shift simulation and not by equivalence.
- The slice inside the top, which is a black box there. Its four instances
  are compared at their pins, and the slice is proved by its own run.
- SRAM contents, since the macros are compared at their pins.
- Behaviour before the first reset, and clock-domain crossings, which this
  check does not judge. Sign-off's crossing check covers the crossings.

CI runs only the placed slice (``equiv-slice``). Neither CI nor
``make signoff`` runs the final-netlist targets, and sign-off was not run
again for this record.
