Top 45: release 1.2
===================

Release 1.2 goes at the causes of release 1.1's miss and of the top's
unsettled losses: the flow's extraction and port budgets, where the clock
gates stand, what placement and the tree's repair read, and the margins set
from them. Its layouts are slice L32 and top 45, which is top 40 with two
more rounds of the ECO's electrical repair. The runs that led there are slice
L27 to L32 and top 32 to 45 (runs table); top 44 is top 40 run again, and
repeated it figure for figure.

Port budgets and extraction
---------------------------

On release 1.1's final database, with sign-off's own parasitics read in, the
router's timer read the enable of ``u_east2.u_r``'s clock gate at -16.6 ps,
where sign-off read -15.9 ps; on the flow's own extraction it had read
+2.4 ps (+1.8 ps at the ECO). The 18 ps lie in two places:

- the extraction: the router's extractor splits the wires into other
  segments than the open extractor that sign-off runs, and on the enable's
  last net (18 fF, 2.0 kohm in both) it gave 15.6 ps at the pin where
  sign-off's parasitics give 22.7 ps, with a 54 ps slew against 71 ps. Its
  via values alone closed 6.5 ps of it. The open extractor on the flow's DEF
  with the platform's via values (the extraction of the views since release
  1.0) wrote a SPEF identical to sign-off's;
- the reference register: read before any parasitics, the flow's reference
  stood at 453.7 ps against sign-off's 457.2 ps.

From run L27 and top 32 on, every stage extracts with the open extractor
(``extract_wires``), and from the tree on reads the constraints again once
its parasitics are in. The final stage writes the reference register per
clock and corner (``final/port_references.txt``); section Sign-off sets it
beside sign-off's reading of the same DEF.

Clock gates
-----------

Release 1.1's gates stood up to 186 um from their registers' median, and
``u_east2.u_r``'s had six levels and 229.5 ps below it. Two causes were
found:

- global placement puts a gate beside its enable's logic, so each gate now
  goes to its registers' median after global placement
  (``place_clock_gates``);
- the tree builder moves gates again towards their enables: it took
  ``u_east2.u_r``'s gate 143 um off the median on run top 37, and on top 38
  109 um, resized to ICGx1 with 340 ps below it (top 38: setup -195.9 ps at
  the final stage). A trial on top 37's placement showed the move inside
  ``clock_tree_synthesis`` alone, and none with the gates held FIRM. The top
  now holds its gates FIRM while the tree is built (from top 39); since the
  builder then sizes them no more, the plan sizes them by register count
  (from top 40: ICGx4 over 16 registers, ICGx8DC over 64).

A split of a gate by register group was probed instead: a copy of
``u_east2.u_r``'s gate in release 1.1's final netlist left the equivalence
run without an answer after 425 s, since the copy had no gate of the RTL to
stand for, so no gate is split. The change went to a review of the top's physical plan
(findings R4-1 to R4-9 in the design review).

On top 40 (whose gates and tree top 45 keeps), 1 of the 53 gates outside
``ctl_clk`` keeps a branch over the
plan's 140 ps, against 3 on release 1.1, and 2 stand more than 10 um off
their median, against 15. ``u_east2.u_r``'s 262 registers span 302 um along
the west column, the strips and the east column, round the SRAM row, so its
gate at their median still has six levels and 206.7 ps below it; its enable
passes at +20.6 ps on the final extraction, the worst of every gate's.

.. list-table:: Clock gates of the top, release 1.1 (run top 28, on sign-off's parasitics) and run top 40 (on its final extraction); SS unless marked (ps)
   :header-rows: 1

   * - Gate
     - Registers
     - 1.1: off median (um), levels
     - 1.1: gate clock, registers' mean, branch
     - 1.1: enable slack
     - 40: off median (um), levels
     - 40: gate clock, registers' mean, branch
     - 40: branch at FF
     - 40: enable slack
   * - ``u_control.g_inject_lo[0]``
     - 8
     - 0.3, 0
     - 409.9, 432.4, 22.5
     - 1396.5
     - 0.1, 0
     - 373.7, 409.7, 36.1
     - 17.9
     - 1358.8
   * - ``u_control.g_inject_lo[1]``
     - 8
     - 0.5, 0
     - 396.1, 422.9, 26.8
     - 1382.1
     - 0.5, 0
     - 372.0, 406.5, 34.5
     - 17.2
     - 1373.5
   * - ``u_control.g_inject_lo[2]``
     - 8
     - 0.8, 0
     - 406.7, 430.1, 23.3
     - 1401.3
     - 0.8, 0
     - 372.1, 407.0, 34.8
     - 17.4
     - 1377.9
   * - ``u_control.g_inject_lo[3]``
     - 8
     - 0.2, 0
     - 403.5, 429.6, 26.1
     - 1379.1
     - 0.1, 0
     - 373.1, 409.3, 36.1
     - 17.9
     - 1362.3
   * - ``u_control.g_table_wdata[0]``
     - 8
     - 0.6, 0
     - 401.2, 427.6, 26.4
     - 1381.0
     - 0.2, 1
     - 349.5, 402.6, 53.1
     - 28.4
     - 1346.6
   * - ``u_control.g_table_wdata[1]``
     - 8
     - 0.7, 0
     - 396.0, 422.4, 26.3
     - 1386.1
     - 0.6, 1
     - 348.9, 400.7, 51.8
     - 27.7
     - 1356.7
   * - ``u_control.g_table_wdata[2]``
     - 8
     - 0.7, 0
     - 406.7, 431.3, 24.6
     - 1406.6
     - 0.1, 0
     - 371.9, 405.8, 33.9
     - 16.9
     - 1380.3
   * - ``u_control.g_table_wdata[3]``
     - 8
     - 0.0, 0
     - 403.4, 430.6, 27.2
     - 1383.4
     - 0.3, 0
     - 372.2, 406.6, 34.5
     - 17.2
     - 1369.2
   * - ``u_control.u_ar_gate``
     - 10
     - 0.3, 0
     - 404.4, 427.6, 23.2
     - 640.9
     - 0.8, 1
     - 352.8, 407.2, 54.4
     - 29.6
     - 657.3
   * - ``u_control.u_aw_gate``
     - 10
     - 0.7, 0
     - 405.0, 430.1, 25.0
     - 652.3
     - 0.5, 1
     - 352.9, 406.6, 53.7
     - 29.3
     - 668.9
   * - ``u_control.u_read_gate``
     - 32
     - 1.3, 1
     - 376.0, 427.5, 51.5
     - 1425.7
     - 1.0, 1
     - 352.7, 406.4, 53.7
     - 30.7
     - 1444.9
   * - ``u_control.u_table_rdata_gate``
     - 32
     - 1.7, 2
     - 356.7, 430.0, 73.3
     - 461.9
     - 0.9, 1
     - 344.9, 407.6, 62.7
     - 34.3
     - 436.3
   * - ``u_control.u_w_gate``
     - 36
     - 0.8, 1
     - 375.9, 424.7, 48.9
     - 682.8
     - 0.3, 1
     - 352.0, 404.6, 52.6
     - 30.1
     - 685.2
   * - ``u_ctl_clock_gate``
     - 98
     - 14.1, 3
     - 328.5, 429.5, 101.0
     - 576.9
     - 0.6, 3
     - 298.1, 402.0, 103.9
     - 58.9
     - 567.5
   * - ``u_east0.u_ar``
     - 51
     - 0.4, 2
     - 353.6, 434.3, 80.7
     - 107.9
     - 1.1, 1
     - 342.2, 403.0, 60.8
     - 33.9
     - 171.5
   * - ``u_east0.u_aw``
     - 51
     - 4.1, 1
     - 371.7, 430.8, 59.1
     - 186.9
     - 0.7, 1
     - 341.5, 402.4, 61.0
     - 33.7
     - 176.5
   * - ``u_east0.u_b``
     - 6
     - 0.4, 0
     - 410.8, 431.2, 20.4
     - 216.5
     - 1.1, 0
     - 386.5, 426.0, 39.5
     - 18.5
     - 222.0
   * - ``u_east0.u_r``
     - 262
     - 1.3, 3
     - 318.9, 420.8, 101.9
     - 129.2
     - 0.9, 1
     - 335.8, 399.1, 63.3
     - 35.2
     - 148.5
   * - ``u_east0.u_w``
     - 288
     - 6.8, 3
     - 321.7, 423.9, 102.2
     - 140.9
     - 0.9, 1
     - 330.7, 398.6, 67.9
     - 37.5
     - 111.4
   * - ``u_east1.u_ar``
     - 51
     - 0.9, 2
     - 353.6, 436.3, 82.7
     - 80.7
     - 0.9, 1
     - 342.0, 407.0, 65.0
     - 36.0
     - 73.9
   * - ``u_east1.u_aw``
     - 51
     - 2.6, 2
     - 357.2, 434.9, 77.7
     - 112.2
     - 4.1, 1
     - 339.8, 403.6, 63.7
     - 34.9
     - 85.2
   * - ``u_east1.u_b``
     - 6
     - 2.1, 0
     - 410.8, 433.3, 22.5
     - 149.2
     - 3.2, 1
     - 341.0, 394.4, 53.4
     - 28.1
     - 62.4
   * - ``u_east1.u_r``
     - 262
     - 7.4, 3
     - 317.7, 427.5, 109.8
     - 115.9
     - 4.0, 1
     - 336.4, 407.9, 71.5
     - 40.0
     - 85.1
   * - ``u_east1.u_w``
     - 288
     - 10.4, 3
     - 322.6, 429.9, 107.3
     - 54.7
     - 2.2, 1
     - 331.8, 403.3, 71.5
     - 39.6
     - 33.4
   * - ``u_east2.u_ar``
     - 51
     - 1.4, 2
     - 360.8, 424.2, 63.3
     - 154.0
     - 1.7, 1
     - 345.8, 408.2, 62.4
     - 34.8
     - 158.7
   * - ``u_east2.u_aw``
     - 51
     - 7.6, 1
     - 379.2, 436.4, 57.3
     - 123.1
     - 1.3, 1
     - 345.7, 417.0, 71.4
     - 39.4
     - 146.0
   * - ``u_east2.u_b``
     - 6
     - 0.2, 0
     - 404.4, 427.0, 22.6
     - 209.3
     - 1.1, 0
     - 386.5, 418.9, 32.4
     - 16.0
     - 203.9
   * - ``u_east2.u_r``
     - 262
     - 185.7, 6
     - 212.6, 442.0, 229.5
     - -16.6
     - 3.5, 6
     - 214.5, 421.2, 206.7
     - 123.8
     - 20.6
   * - ``u_east2.u_w``
     - 288
     - 49.1, 4
     - 265.1, 418.4, 153.3
     - 8.6
     - 0.7, 1
     - 334.6, 405.9, 71.3
     - 39.2
     - 64.2
   * - ``u_east3.u_ar``
     - 51
     - 7.6, 2
     - 355.3, 425.6, 70.4
     - 159.8
     - 0.9, 1
     - 351.2, 413.2, 62.0
     - 33.8
     - 158.8
   * - ``u_east3.u_aw``
     - 51
     - 7.6, 1
     - 370.7, 427.7, 57.0
     - 170.1
     - 0.5, 1
     - 350.3, 410.1, 59.7
     - 33.9
     - 131.2
   * - ``u_east3.u_b``
     - 6
     - 1.7, 0
     - 405.0, 423.5, 18.5
     - 229.6
     - 1.8, 0
     - 387.9, 417.8, 29.9
     - 15.0
     - 225.2
   * - ``u_east3.u_r``
     - 262
     - 7.8, 2
     - 348.1, 425.8, 77.7
     - 120.3
     - 0.9, 1
     - 344.5, 408.0, 63.5
     - 35.2
     - 110.6
   * - ``u_east3.u_w``
     - 288
     - 29.5, 3
     - 312.5, 415.2, 102.8
     - 66.1
     - 24.1, 2
     - 314.9, 407.0, 92.0
     - 53.4
     - 59.3
   * - ``u_shootdown.u_range_gate``
     - 32
     - 4.8, 0
     - 400.1, 424.2, 24.1
     - 382.7
     - 2.0, 1
     - 356.8, 408.8, 52.0
     - 30.2
     - 360.9
   * - ``u_status.u_fault_gate``
     - 45
     - 5.5, 1
     - 377.4, 429.2, 51.8
     - 325.8
     - 1.1, 1
     - 350.8, 407.0, 56.2
     - 31.6
     - 297.5
   * - ``u_status.u_table_corrected``
     - 32
     - 2.1, 1
     - 378.4, 426.4, 48.0
     - 232.4
     - 1.6, 1
     - 355.0, 404.0, 48.9
     - 27.7
     - 199.4
   * - ``u_status.u_table_uncorrectable``
     - 32
     - 0.9, 1
     - 378.0, 428.0, 50.0
     - 224.6
     - 1.7, 1
     - 356.3, 405.5, 49.2
     - 27.8
     - 224.9
   * - ``u_status.u_way_errors``
     - 32
     - 0.6, 1
     - 372.3, 426.6, 54.4
     - 250.3
     - 1.1, 1
     - 355.6, 404.5, 48.9
     - 27.6
     - 208.3
   * - ``u_table_access.u_command_gate``
     - 55
     - 9.7, 2
     - 353.7, 433.6, 79.9
     - 520.3
     - 1.0, 2
     - 331.8, 400.6, 68.9
     - 39.5
     - 501.3
   * - ``u_table_access.u_result_gate``
     - 34
     - 25.4, 2
     - 354.9, 431.2, 76.3
     - 304.0
     - 3.0, 1
     - 362.8, 414.6, 51.7
     - 29.3
     - 257.6
   * - ``u_walk_arbiter.g_entry[0]``
     - 17
     - 27.9, 2
     - 360.5, 429.0, 68.6
     - 72.0
     - 0.0, 1
     - 346.8, 416.9, 70.1
     - 38.3
     - 205.6
   * - ``u_walk_arbiter.g_entry[1]``
     - 17
     - 31.9, 2
     - 361.0, 436.7, 75.7
     - 57.4
     - 1.2, 1
     - 346.1, 416.4, 70.3
     - 38.5
     - 201.2
   * - ``u_walk_arbiter.g_entry[2]``
     - 17
     - 27.8, 2
     - 360.6, 432.4, 71.7
     - 74.8
     - 0.9, 1
     - 346.1, 414.6, 68.5
     - 37.5
     - 204.1
   * - ``u_walk_arbiter.g_entry[3]``
     - 17
     - 26.9, 2
     - 360.4, 434.7, 74.2
     - 71.8
     - 1.3, 1
     - 345.4, 415.5, 70.1
     - 38.3
     - 199.3
   * - ``u_walk_arbiter.g_entry[4]``
     - 17
     - 24.9, 2
     - 363.9, 429.6, 65.7
     - 78.9
     - 1.6, 1
     - 346.0, 416.4, 70.4
     - 38.6
     - 205.3
   * - ``u_walk_arbiter.g_entry[5]``
     - 17
     - 26.6, 2
     - 360.6, 433.7, 73.1
     - 106.9
     - 1.1, 1
     - 348.3, 417.9, 69.6
     - 39.0
     - 162.8
   * - ``u_walk_arbiter.g_entry[6]``
     - 17
     - 28.0, 2
     - 354.7, 431.0, 76.3
     - 84.6
     - 3.0, 1
     - 346.0, 418.9, 72.9
     - 40.0
     - 193.7
   * - ``u_walk_arbiter.g_entry[7]``
     - 17
     - 27.3, 2
     - 363.9, 432.7, 68.8
     - 79.5
     - 0.3, 1
     - 346.2, 414.8, 68.5
     - 37.5
     - 202.0
   * - ``u_walk_pipeline.u_directory_check_gate``
     - 39
     - 0.4, 1
     - 377.4, 426.5, 49.1
     - 463.4
     - 0.9, 1
     - 360.9, 412.8, 51.8
     - 29.1
     - 467.6
   * - ``u_walk_pipeline.u_directory_raw_gate``
     - 39
     - 0.6, 1
     - 375.4, 426.3, 50.8
     - 463.1
     - 2.5, 1
     - 361.6, 416.3, 54.6
     - 31.5
     - 470.0
   * - ``u_walk_pipeline.u_fill_gate``
     - 119
     - 71.1, 4
     - 289.3, 431.1, 141.8
     - 508.6
     - 1.3, 3
     - 284.5, 413.8, 129.3
     - 80.4
     - 425.9
   * - ``u_walk_pipeline.u_leaf_check_gate``
     - 156
     - 2.6, 1
     - 370.0, 424.0, 54.0
     - 299.3
     - 2.0, 1
     - 337.2, 408.8, 71.6
     - 39.2
     - 317.8
   * - ``u_walk_pipeline.u_leaf_raw_gate``
     - 156
     - 11.8, 3
     - 315.8, 425.0, 109.3
     - 237.6
     - 13.3, 2
     - 314.4, 415.6, 101.1
     - 63.1
     - 320.7

The slice's gates were read the same way on L32: after placement every gate
stands within 1.0 um of its registers' median, after the tree within
17.2 um, and no branch exceeds 96.5 ps at SS (56.1 ps at FF); the worst
enable has +33.8 ps. The slice's tree keeps its own placement of the gates.

Placement's model of the tree
-----------------------------

Placement times each gate's clock advanced by its planned branch (25, 55 or
115 ps by register count at the top; 30, 55 or 80 ps in the slice) and adds
the planned skew to the setup uncertainty. The first runs with it (L27 to
L29, top 32 to 34) set the advance on the gate's clock pin only, which an
ideal clock passes on to every register behind the gate, as review R4-1 found
and a probe on release 1.1's placement confirmed (a register 100 ps early).
From L30 and top 35 on each register below a gate is held at the edge.

The tree stage's estimate
-------------------------

On top 32 the tree read -17.0 ps on the placement estimate and -210.3 ps on
global routes before its repair. The worst path runs from
``u_walk_pipeline.leaf_parity[1]`` south of the SRAM row to
``u_walk_pipeline.uncorrectable_count[1]`` north of it, 170 um up the west
column, whose global routes go round the column's crowded tracks; the
placement estimate takes each net's shortest tree. The top's tree now repairs
setup and hold on global routes with the fitted values: its loss to the route
stage's global route was 103.6 ps on release 1.1 and 0.1 to 49.5 ps on runs
top 32 to 44 (38.2 ps on top 40): a fresh global route of the repaired
database reads other detours than the incremental one that the repair saw. Repairing placement on global routes as well (top 33 and 34,
L28 and L29) ended the top at -18.2 ps and slice L29 at -8.7 ps, and was
taken out. The slice's tree still repairs on the placement
estimate, and its global route now repairs setup (margin 18 ps), where run
L30 read one long net 100 ps late.

Runs
----

.. list-table:: Runs of this release (flow's figures at the final stage, on the open extraction; ps)
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold
     - RC fit
   * - L27
     - open extraction, constraints read again, gates at their median, model
       with the registers moved along
     - +2.1, +9.9
     - 99.8%
   * - L28
     - placement and tree repaired on global routes
     - +2.0, +9.9
     - 99.8%
   * - L29
     - placement on global routes, tree on the placement estimate
     - -8.7, +10.0
     - 81.8%
   * - L30
     - model mended (registers held at the edge)
     - +0.1, +9.9
     - 87.0%
   * - L31
     - setup repair on global routes at margin 0
     - +0.5, +9.5
     - 92.8%
   * - L32
     - global-route values fitted on L31's open extraction, margins 8, 10,
       18 and 0 ps
     - +13.4, +10.0
     - 99.1%
   * - top 32
     - as L27, tree repaired on global routes, release 1.1's slice views
     - +14.4, +11.4 (ECO)
     -
   * - top 33, 34
     - placement on global routes as well, tree margin 5 and 70 ps
     - -18.2 and -17.8, +4.9 and +5.0 (ECO)
     -
   * - top 35
     - model mended
     - +3.3, +3.9 (ECO)
     -
   * - top 36
     - margins 110, 16, 4 and 0 ps
     - +7.6, +0.1
     - 87.6%
   * - top 37
     - global-route values fitted on top 36
     - -22.2, -0.4
     - 86.7%
   * - top 38
     - slice L32's views
     - -195.9, -137.1
     - 0.1%
   * - top 39
     - gates held FIRM through the tree
     - -39.1, +3.8
     - 96.5%
   * - top 40
     - gates sized by register count
     - +8.7, +3.4 (sign-off +8.5, +3.5)
     - 92.2%
   * - top 41
     - drawn values fitted on top 40, margins 155, 46, 0 and 0 ps
     - -48.9, -24.4
     - 92.5%
   * - top 42
     - top 41 with every margin 10 ps higher
     - -34.2, -3.4
     - 97.0%
   * - top 43
     - top 40 with every margin 10 ps higher
     - -31.9, +8.6
     - 96.0%
   * - top 44
     - top 40 again
     - +8.7, +3.4
     - 92.2%
   * - top 45
     - top 40 with up to two more electrical rounds in the ECO; release 1.2
     - +8.4, +3.4
     - 92.2%

Top 40 is the best final figure of these runs. Its sign-off (``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of aed322b, 34.6 minutes) passed the
slice and every check of the top but one: setup +8.5 ps and hold +3.5 ps,
where the flow read +8.7 and +3.4 ps, and one pin over the slew limit::

    SIGNOFF FAIL mmu_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 1 pins over; worst rebuffer1277/A 0.3465 ns (at most 0.32)

The ECO's electrical repair had put a BUFx2 (``load_slew20285``) on a long
net, sized on its estimated wire; routed, it drove 347 ps into its load. The
ECO now repairs again on the extracted wires while any pin is over, up to two
rounds: on top 45 the first found 8 pins and the second 2, and sign-off's
slack and electrical checks alone on its build passed (setup +9.6 ps, hold
+3.5 ps). The release takes top 45. Its RC fit reads 92.2% within 30 ps (mean -4.0 ps, spread
14.9 ps): the worst endpoints, 58 to 72 ps off, are ``u_status``'s fault
code, ``u_slice2``'s read data and the m2 port's address outputs, where the
global-route estimate reads less slack than extraction. The runs from top 39
on gave 92.2% to 97.0% on the same values.

Stage margins
-------------

The losses of top 40 and of top 43, which is top 40 with every margin 10 ps
higher, are in :doc:`stage_margins`. The 10 ps took the placement's loss
from 128.4 to 142.6 ps, the tree's from 38.2 to 26.6 ps and the final setup
from +8.7 to -31.9 ps: the top's flow has not settled. Neither the placement
nor the tree's repair reaches its margin (placement ends at +28 to +61 ps with
margins of 110 to 165 ps).

.. image:: top_45_release_1_2.png
   :alt: the routed top of run top 45: four slices in the west, the SRAM row
         in the east, the top's logic in the columns and strips round the row

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 9335960 (38.3
minutes, 8 threads) built both levels from an empty build folder, repeated
the flow's figures of L32 and top 45, and ended:

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    port_skew/func/SS/clk  0.027949 ns (at most 0.0469), mean 0.4078
    drop/VDD 1.4433 % (at most 2); drop/VSS 1.9889 % (at most 2)
    flat timing at final: pass
    check-own: failed: check-targets check-margins

The own checks then failed on the top's RC fit (94.4% on the records'
reading, against 95%) and on six stage margins; every other own check
passed (scan shift through 4 and 20 chains, the four-state reset, flat timing
and the views' comparison, the views' LEF, both final netlists' equivalence).
Reference registers of the top's port budgets on the same DEF (ps; the
flow's final extraction, which equals sign-off's):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flow's reference (``final/port_references.txt``)
     - Sign-off's reference (its constraints as read)
     - Sign-off's at that corner, in the flow
     - Registers' mean, flow and sign-off
   * - SS
     - ``u_east1.u_w.held_data[4]``, 407.9
     - ``u_east2.u_ar.held_data[7]``
     - 407.9
     - 408.0, 407.8
   * - FF
     - the same, 252.1
     - ``u_status.clear_acknowledge[1]``
     - 252.0
     - 252.1, 252.0
   * - TT
     - the same, 308.3
     - ``u_east3.u_w.held_data[32]``
     - 308.1
     - 308.2, 308.2

The names differ because sign-off reads one corner in a session and takes
the register nearest that corner's mean, where the flow, with the three
corners loaded, takes the one nearest the mean at all three. At each corner
the two references arrive within 0.2 ps of each other and of the mean. The
``ctl_clk`` budgets agree the same way (flow ``u_control.table_rdata[16]`` at
407.0 ps at SS, mean 406.7 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (L26, top 28)
     - Release 1.2 (L32, top 45)
   * - Slice setup at SS, hold at FF (sign-off, ps)
     - +6.5, +7.2
     - +20.8, +9.8
   * - Top setup at SS, hold at FF (sign-off, ps)
     - -15.9 (one endpoint), +8.3
     - +9.6, +3.5
   * - Flow's last reading against sign-off's, top setup (ps)
     - +1.8 against -15.9
     - +8.4 against +9.6
   * - RC fit, slice and top (records' reading)
     - 99.5%, 96.6%
     - 99.2%, 94.4%
   * - Flat hold into the slices at FF (ps)
     - +16.0
     - +26.7
   * - Top port-register skew at SS (sign-off, ps)
     - 38.2
     - 27.9
   * - Top registers' mean clock arrival at SS, FF, TT (sign-off, ps)
     - 427.2, 255.0, 317.5
     - 407.8, 252.0, 308.2
   * - Workload power of the top (mW)
     - 216.5
     - 216.3
   * - Hold buffers, slice and top, final
     - 4,306, 6,145
     - 4,413, 6,898
   * - Standard cells, slice and top's own, final
     - 35,555, 29,422
     - 35,475, 30,444
   * - Top drop at sign-off, VDD and VSS
     - 1.32%, 1.87%
     - 1.44%, 1.99%

The top's hold margin at FF is thinner (+3.5 ps), and the drop on VSS lies
0.01 points under the top's 2.0% share. The comparison run
(``SIGNOFF_ARGS=--release``) on a fresh clone of the recording commit is in
the run record "Releases 1.0 to 1.5", section Release 1.2.
