Top 56: release 1.3
===================

Release 1.3 goes at the long wires behind the top's unsettled losses and its
RC fit: it measures where global route runs out of tracks and which nets it
sends round (:doc:`route_survey`), keeps ``u_east2.u_r``'s registers on one
side of the SRAM row, and lets the route stages take over the tree's global
routes in place of routing its database afresh. The RTL is unchanged. Its
layouts are slice L38 and top 56, which are L36 and top 54 built again from
commit 15be09b: the top's final DEF is identical and the slice repeats every
figure. The runs that led there are L33 to L38 and
top 47 to 57 (runs table).

Where the tracks run out
------------------------

On release 1.2's flow (run top 47, the same figures as top 45) the west
column between the slices and the SRAM row uses 44.5% of its free tracks on
M2 to M7, with 54.1% on M3 and 48.4% on M5, and the router put its tightest
area on the row's west edge, with 720 overflowing gcell edges on M5. The
column takes the north-south turns of the channels of slices 0 and 3, the
walker's links and the fill broadcast to all four slices, the status lines
and the directory's pin edge. Of 10,263 nets of 20 um or more, 1,331 ran at
least 1.3 times and 10 um longer than their shortest tree (39,387 um in
all). The two endpoints that missed on that route, ``u_status.fault_code[0]``
(-36.6 ps) and ``u_status.fault_addr[33]`` (-28.6 ps), each had a 34 to 37 um
net routed 124 um up the column and over a slice on M7. Most of the longest
detours carried ``u_east2.u_r``'s read data from the south field over the row
and up the column to slice 2.

The placement loss of top 45 (128.4 ps) was set by one path: the enable of
``u_east2.u_r``'s gate from ``m2_axi_rvalid``, whose 262 registers the placer
spread round the row (211 south, 22 north, 29 beside it), with 209 ps of tree
below the gate where placement's model gives a gate of more than 64
registers 115 ps.

``u_east2.u_r`` kept south of the row
-------------------------------------

Port 2's read data enter at the east edge beside the row and leave at slice
2's east edge, so the registers gain nothing by being spread round the row.
They are now kept to a region south of the row over the middle half of its
width, applied before global placement. Three regions were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Region
     - Result
   * - top 48
     - east half of the row's width, north for port 1, south for port 2
     - branch 73.0 ps, but port 3's output buffers went far from their pins
       (-115.8 ps at the tree on ``m3_axi_bready``); stopped
   * - top 49
     - the whole north and south fields east of the west column
     - the placer kept other cells out, spread the walker apart and read
       -2,466.8 ps after global placement; the tree's legalization failed
   * - top 50 on
     - port 2 only, south of the row over the middle half of its width
     - 62 um of spread, 75 to 78 ps below the gate, enable +122 to +135 ps

The registers of port 1 stay north of the row within 138 um without a
region. The tree no longer balances to a 209 ps branch, so the top's
registers are clocked earlier (mean 387.4 ps at SS on top 56's final
extraction against 408.0 ps).

The region took room that port 3's and port 2's other registers used:
``u_east3.u_r`` now spreads over 137 um (69 um before) with 131.3 ps below its
gate, and ``u_east2.u_w`` over 182 um with 117.2 ps. On top 55, with a
placement margin of 85 ps, ``u_east2.u_w``'s gate took four levels and
161 ps, and its enable from ``m2_axi_wready`` missed by 27.3 ps. It is the
next gate at risk.

.. list-table:: Clock gates of the top on the final stage, top 47 (release 1.2's flow) and top 56 (release 1.3)
   :header-rows: 1

   * - Gate
     - Registers
     - Spread (um), 47 / 56
     - Branch at SS (ps), 47 / 56
     - Enable slack (ps), 47 / 56
     - Enable from
   * - ``u_walk_pipeline.u_fill_gate``
     - 119
     - 190.2 / 195.8
     - 129.3 / 147.3
     - 425.8 / 356.6
     - ``u_walk_pipeline.h_valid$_DFF_P_/QN``
   * - ``u_east3.u_r.u_data_gate``
     - 262
     - 69.4 / 137.1
     - 63.5 / 131.3
     - 110.4 / 93.0
     - ``m3_axi_rvalid``
   * - ``u_east2.u_w.u_data_gate``
     - 288
     - 133.4 / 182.2
     - 71.3 / 117.2
     - 64.1 / 55.5
     - ``m2_axi_wready``
   * - ``u_walk_pipeline.u_leaf_raw_gate``
     - 156
     - 125.4 / 181.6
     - 101.1 / 106.7
     - 320.5 / 269.5
     - ``u_table_access.access_write$_DFF_P_/QN``
   * - ``u_east1.u_w.u_data_gate``
     - 288
     - 132.3 / 139.9
     - 71.5 / 99.9
     - 33.4 / 55.5
     - ``m1_axi_wready``
   * - ``u_ctl_clock_gate``
     - 98
     - 80.9 / 61.1
     - 103.9 / 99.3
     - 567.5 / 570.5
     - ``phase_late$_DFF_P_/QN``
   * - ``u_east0.u_w.u_data_gate``
     - 288
     - 101.3 / 107.8
     - 67.9 / 91.9
     - 111.5 / 116.2
     - ``m0_axi_wready``
   * - ``u_east2.u_r.u_data_gate``
     - 262
     - 301.7 / 61.8
     - 206.7 / 77.4
     - 20.6 / 122.3
     - ``m2_axi_rvalid``
   * - ``u_east1.u_r.u_data_gate``
     - 262
     - 110.1 / 138.4
     - 71.5 / 75.9
     - 85.2 / 117.2
     - ``m1_axi_rvalid``
   * - ``u_table_access.u_result_gate``
     - 34
     - 26.1 / 137.1
     - 51.6 / 75.3
     - 257.4 / 248.1
     - ``u_walk_pipeline.d_control$_DFF_P_/QN``
   * - ``u_east0.u_r.u_data_gate``
     - 262
     - 69.5 / 88.6
     - 63.3 / 73.6
     - 148.5 / 162.9
     - ``m0_axi_rvalid``
   * - ``u_walk_pipeline.u_leaf_check_gate``
     - 156
     - 110.3 / 101.9
     - 71.6 / 70.9
     - 318.0 / 353.8
     - ``u_table_access.access_write$_DFF_P_/QN``
   * - ``u_walk_arbiter.g_entry[3].u_gate``
     - 17
     - 70.6 / 67.2
     - 70.0 / 70.8
     - 199.3 / 167.5
     - ``u_walk_arbiter.g_request[1].u_request.main_data[7]$_DFFE_PP_/QN``
   * - ``u_walk_arbiter.g_entry[2].u_gate``
     - 17
     - 73.4 / 66.0
     - 68.5 / 68.7
     - 204.2 / 170.9
     - ``u_walk_arbiter.g_request[1].u_request.main_data[7]$_DFFE_PP_/QN``
   * - ``u_table_access.u_command_gate``
     - 55
     - 71.5 / 54.4
     - 68.9 / 68.3
     - 501.4 / 515.2
     - ``u_table_access.state[0]$_DFFE_PP_/QN``
   * - ``u_walk_arbiter.g_entry[7].u_gate``
     - 17
     - 71.1 / 64.7
     - 68.5 / 68.3
     - 202.0 / 175.0
     - ``u_walk_arbiter.g_request[1].u_request.main_data[7]$_DFFE_PP_/QN``
   * - ``u_walk_arbiter.g_entry[0].u_gate``
     - 17
     - 68.8 / 67.1
     - 70.1 / 67.9
     - 205.6 / 172.8
     - ``u_walk_arbiter.g_request[1].u_request.main_data[7]$_DFFE_PP_/QN``
   * - ``u_walk_arbiter.g_entry[1].u_gate``
     - 17
     - 69.7 / 64.2
     - 70.3 / 67.2
     - 201.3 / 153.2
     - ``u_walk_arbiter.g_request[1].u_request.main_data[7]$_DFFE_PP_/QN``
   * - ``u_walk_arbiter.g_entry[6].u_gate``
     - 17
     - 74.6 / 66.0
     - 72.9 / 67.0
     - 193.7 / 147.7
     - ``u_walk_arbiter.g_request[1].u_request.main_data[7]$_DFFE_PP_/QN``
   * - ``u_walk_arbiter.g_entry[4].u_gate``
     - 17
     - 69.0 / 65.5
     - 70.3 / 66.7
     - 205.3 / 159.1
     - ``u_walk_arbiter.g_request[1].u_request.main_data[7]$_DFFE_PP_/QN``
   * - ``u_east1.u_aw.u_data_gate``
     - 51
     - 52.3 / 50.7
     - 63.7 / 66.4
     - 85.2 / 86.0
     - ``m1_axi_awready``
   * - ``u_east2.u_ar.u_data_gate``
     - 51
     - 28.6 / 65.2
     - 62.5 / 64.8
     - 158.1 / 78.9
     - ``m2_axi_arready``
   * - ``u_east3.u_w.u_data_gate``
     - 288
     - 125.9 / 42.5
     - 92.0 / 64.4
     - 59.2 / 166.5
     - ``m3_axi_wready``
   * - ``u_east2.u_aw.u_data_gate``
     - 51
     - 63.5 / 51.3
     - 71.5 / 64.3
     - 146.2 / 74.8
     - ``m2_axi_awready``
   * - ``u_walk_arbiter.g_entry[5].u_gate``
     - 17
     - 69.3 / 66.6
     - 69.6 / 63.9
     - 163.0 / 171.9
     - ``u_walk_arbiter.g_request[1].u_request.main_data[7]$_DFFE_PP_/QN``
   * - ``u_east1.u_ar.u_data_gate``
     - 51
     - 52.3 / 37.3
     - 65.0 / 63.2
     - 74.0 / 100.0
     - ``m1_axi_arready``
   * - ``u_east0.u_ar.u_data_gate``
     - 51
     - 28.2 / 22.1
     - 60.8 / 61.7
     - 171.5 / 177.5
     - ``m0_axi_arready``
   * - ``u_east0.u_aw.u_data_gate``
     - 51
     - 40.5 / 21.2
     - 61.0 / 61.0
     - 176.6 / 176.3
     - ``m0_axi_awready``
   * - ``u_east1.u_b.u_data_gate``
     - 6
     - 11.4 / 24.9
     - 53.4 / 60.7
     - 62.5 / 93.1
     - ``m1_axi_bvalid``
   * - ``u_status.u_fault_gate``
     - 45
     - 39.3 / 42.1
     - 56.2 / 59.8
     - 297.1 / 209.3
     - ``u_slice3/stat_fault_valid``
   * - ``u_east3.u_ar.u_data_gate``
     - 51
     - 69.8 / 18.5
     - 62.0 / 58.5
     - 158.6 / 175.4
     - ``m3_axi_arready``
   * - ``u_walk_pipeline.u_directory_raw_gate``
     - 39
     - 26.6 / 21.9
     - 54.7 / 57.9
     - 469.8 / 320.8
     - ``u_table_access.access_leaf$_DFF_P_/QN``
   * - ``u_shootdown.u_range_gate``
     - 32
     - 24.1 / 28.6
     - 52.0 / 57.8
     - 360.9 / 454.0
     - ``u_shootdown.state[0]$_DFFE_PP_/QN``
   * - ``u_walk_pipeline.u_directory_check_gate``
     - 39
     - 19.5 / 18.0
     - 51.9 / 53.4
     - 468.0 / 295.5
     - ``u_table_access.access_leaf$_DFF_P_/QN``
   * - ``u_east3.u_aw.u_data_gate``
     - 51
     - 19.5 / 16.7
     - 59.7 / 53.2
     - 131.1 / 198.3
     - ``m3_axi_awready``
   * - ``u_control.u_table_rdata_gate``
     - 32
     - 60.3 / 22.7
     - 62.7 / 53.1
     - 436.3 / 510.4
     - ``u_table_access.state[0]$_DFFE_PP_/QN``
   * - ``u_control.u_read_gate``
     - 32
     - 18.4 / 20.1
     - 53.7 / 52.0
     - 1444.9 / 1437.0
     - ``u_control_reset_sync.stage[1]$_DFF_P_/QN``
   * - ``u_control.g_table_wdata[0].u_gate``
     - 8
     - 7.1 / 11.8
     - 53.1 / 51.9
     - 1346.6 / 1337.2
     - ``u_control.write_address[4]$_DFF_P_/QN``
   * - ``u_east2.u_b.u_data_gate``
     - 6
     - 6.9 / 13.7
     - 32.4 / 51.7
     - 203.8 / 90.4
     - ``m2_axi_bvalid``
   * - ``u_control.g_inject_lo[0].u_gate``
     - 8
     - 6.0 / 12.8
     - 36.1 / 51.2
     - 1358.8 / 1336.7
     - ``u_control.write_address[4]$_DFF_P_/QN``
   * - ``u_control.u_aw_gate``
     - 10
     - 7.7 / 8.5
     - 53.7 / 51.2
     - 669.0 / 675.6
     - ``ctl_axi_awvalid``
   * - ``u_control.g_table_wdata[1].u_gate``
     - 8
     - 8.0 / 13.8
     - 51.8 / 50.8
     - 1356.7 / 1345.0
     - ``u_control.write_address[4]$_DFF_P_/QN``
   * - ``u_control.u_w_gate``
     - 36
     - 13.2 / 12.4
     - 52.6 / 50.6
     - 685.2 / 693.9
     - ``ctl_axi_wvalid``
   * - ``u_control.g_inject_lo[1].u_gate``
     - 8
     - 7.4 / 14.1
     - 34.5 / 50.5
     - 1373.5 / 1344.8
     - ``u_control.write_address[4]$_DFF_P_/QN``
   * - ``u_control.u_ar_gate``
     - 10
     - 10.2 / 11.1
     - 54.4 / 50.4
     - 657.4 / 672.0
     - ``ctl_axi_arvalid``
   * - ``u_status.u_table_uncorrectable.u_gate``
     - 32
     - 15.3 / 17.9
     - 49.2 / 48.6
     - 225.4 / 300.0
     - ``u_core_reset_sync.stage[1]$_DFF_P_/QN``
   * - ``u_status.u_way_errors.u_gate``
     - 32
     - 13.8 / 15.2
     - 48.9 / 48.2
     - 208.8 / 258.0
     - ``u_core_reset_sync.stage[1]$_DFF_P_/QN``
   * - ``u_status.u_table_corrected.u_gate``
     - 32
     - 21.4 / 14.1
     - 48.9 / 47.5
     - 199.9 / 326.8
     - ``u_core_reset_sync.stage[1]$_DFF_P_/QN``
   * - ``u_east3.u_b.u_data_gate``
     - 6
     - 2.7 / 3.0
     - 29.9 / 37.4
     - 225.0 / 213.4
     - ``m3_axi_bvalid``
   * - ``u_east0.u_b.u_data_gate``
     - 6
     - 3.6 / 3.9
     - 39.5 / 36.9
     - 222.1 / 220.1
     - ``m0_axi_bvalid``
   * - ``u_control.g_inject_lo[3].u_gate``
     - 8
     - 5.2 / 7.2
     - 36.1 / 33.0
     - 1362.3 / 1353.3
     - ``u_control.write_address[4]$_DFF_P_/QN``
   * - ``u_control.g_inject_lo[2].u_gate``
     - 8
     - 5.4 / 7.1
     - 34.8 / 32.9
     - 1377.9 / 1365.1
     - ``u_control.write_address[4]$_DFF_P_/QN``
   * - ``u_control.g_table_wdata[3].u_gate``
     - 8
     - 4.9 / 6.8
     - 34.5 / 32.9
     - 1369.2 / 1352.2
     - ``u_control.write_address[4]$_DFF_P_/QN``
   * - ``u_control.g_table_wdata[2].u_gate``
     - 8
     - 4.9 / 7.5
     - 33.9 / 32.8
     - 1380.3 / 1359.5
     - ``u_control.write_address[4]$_DFF_P_/QN``

``u_walk_pipeline.u_fill_gate`` (147.3 ps) is the only gate over the plan's
140 ps, and its enable comes from a register with 356.6 ps of slack, where
the bound does not apply.

One reading from the tree to the route
--------------------------------------

On release 1.2 the top's tree repaired on its global routes and the route
stage routed the tree's database afresh, which read 0.1 to 49.5 ps lower
(38.2 ps on top 45). The slice's tree repaired on the placement estimate and
its global-route stage read 39.9 ps lower (L32). Each tree stage now repairs
on global routes and writes the routes it ends on, and the next stage reads
them. Four forms were run:

.. list-table::
   :header-rows: 1

   * - Runs
     - Tree stage
     - What it gave
   * - L33, top 48
     - one repair on incremental routes, which the next stage reads
     - slice +9.5 ps at both stages, but the top's incremental routes
       overflowed by 8,419 tracks after its 6,000 hold buffers
   * - L34 to L36, L38, top 50, top 53 to 57
     - up to three rounds, each ended by a fresh global route, stop once
       setup meets the margin and hold meets 0; the next stage reads the
       last fresh route
     - the next stage reads the same figure; the fresh routes are clean of
       overflow but read far apart
   * - top 51
     - the same with up to five rounds
     - rounds read -56, -3, -37, -5 and -11 ps; stopped
   * - L37, top 52
     - a repair on a fresh route, then a last repair on incremental routes
     - the last repair gained nothing once its nets were routed again (top
       -39.7 ps at the tree; slice -43.0 ps at the tree and -12.8 ps at its
       final stage); stopped

The second form is the flow's (``repair_on_global_routes``). The tree's loss
to the next stage:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2
     - Release 1.3
   * - slice (L32, L38)
     - +16.0 to -23.9 ps, 39.9 ps
     - -15.8 to -15.8 ps, 0
   * - top (45, 56)
     - +1.6 to -36.6 ps, 38.2 ps
     - -12.7 to -12.7 ps, 0

The tree now ends below 0 on both levels, and the stage after it repairs
on the same routes: the slice's detailed route gains 22.8 ps on its global
routes, and the top's route stage repairs from -12.7 to +4.7 ps.

The slice clock pins
--------------------

The top's tree balances each slice's clock pin against the registers' mean
less the slice's insertion delay, on its own estimate. On run top 50 the
routed wires put slices 0 and 1 17.9 and 19.3 ps ahead of that target on the
final extraction, and the path from port 1's ready input across the row into
slice 1 missed by 4.7 ps (port 2's into slice 2, on time, by 8.8 ps). The ECO stage now looks at the
pins on the extracted wires first and puts a clock buffer in front of any pin
early by more than 6 ps. On top 53 and top 56 no pin was (at most 5.4 and
0.3 ps early), so it added none.

Margins and fit
---------------

The margins were set from each run's losses and moved them (section Stage
margins in :doc:`stage_margins`). The slice's four stages pass. The top's
tree and ECO pass, and its placement and route stages missed on three
settings each. The RC fit of the route stage's netlist read 95.5%, 92.7%,
95.1% and 93.4% on runs top 50, 53, 54 and 55 with the same wire values; a
new fit on top 53 moved no layer's values by more than 4%, so they were kept.
Its largest differences are of two kinds: nets that global route sends round
the row and up the west column where the detailed route is shorter (fill and
status lines to the slices, 45 to 75 ps), and port 1's write data, which go
straight down the 3 um east column on global routes and longer on the drawn
ones (up to 59 ps).

.. image:: top_56_release_1_3.png
   :alt: the routed top of run top 56: four slices in the west, the SRAM row
         in the east, and the region of u_east2.u_r's registers drawn as a
         grey box south of the row

The slice of layout L38, drawn by ``make picture-slice`` with its cells on M1
and no supply nets, fill or taps. The picture comes from the slice's flow run
again on commit 0f1d215, whose final DEF is byte for byte that
of the release run on a fresh clone of 3498807. At 700 pixels wide, the
default until then, the renderer left out the cells and drew the SRAMs alone,
so the default width is now 1,800.

.. image:: slice_L38_release_1_3.png
   :alt: the routed slice of layout L38: its four way SRAMs in two pairs on
         the south edge of the middle, the logic around and above them

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 15be09b (32.7
minutes, 8 threads) built both levels from an empty build folder, repeated
the final DEFs of L36 and top 54 byte for byte, and ended:

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    port_skew/func/SS/clk 0.024575 ns (at most 0.0469), u_east3.u_r.held_data[30]$_DFF_P_/CLK at 0.4117, mean 0.3872
    drop/VDD 1.0209 % (at most 2); drop/VSS 1.8729 % (at most 2)
    flat timing at final: pass
    FAIL  rc_fit mmu_top           1,875 of 2,000 worst endpoints within 30 ps (93.8 %), at least 95 %
    STAGE MARGINS FAIL: 2 stages
    check-own: failed: check-targets check-margins

Scan shift through 4 and 20 chains, the four-state reset of both levels,
flat timing with the views' comparison (within 0.6 ps), the views' LEF and
the equivalence of both final netlists passed. The RC fit reads 93.8% on the
records, which time the route stage's netlist with the global routes stored
with it, where the flow's own final stage read 95.1%; both are listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (L32, top 45)
     - Release 1.3 (L38, top 56)
   * - Slice setup at SS, hold at FF (sign-off, ps)
     - +20.8, +9.8
     - +11.2, +10.2
   * - Top setup at SS, hold at FF (sign-off, ps)
     - +9.6, +3.5
     - +7.4, +3.9
   * - RC fit, slice and top (records' reading)
     - 99.2%, 94.4%
     - 99.8%, 93.8%
   * - Stage margins that pass
     - 2 of 8
     - 6 of 8
   * - Tree's loss to the next stage, slice and top (ps)
     - 39.9, 38.2
     - 0, 0
   * - Top's route-stage usage of the west column, M2 to M7
     - 44.5%
     - 41.9%
   * - Nets sent round on the top's route stage, and their excess
     - 1,331, 39,387 um
     - 991, 27,981 um
   * - Largest branch below a port-fed gate at SS (ps)
     - 206.7 (``u_east2.u_r``)
     - 131.3 (``u_east3.u_r``)
   * - Flat setup into and out of the slices at SS (ps)
     - +6.6, +10.1
     - +11.6, +24.4
   * - Flat hold into and out of the slices at FF (ps)
     - +26.7, +40.9
     - +18.3, +28.3
   * - Top port-register skew at SS (sign-off, ps)
     - 27.9
     - 24.6
   * - Top registers' mean clock arrival at SS, FF, TT (sign-off, ps)
     - 407.8, 252.0, 308.2
     - 387.2, 243.9, 295.8
   * - Workload power of the top and the slice (mW)
     - 216.3, 37.3
     - 217.1, 37.4
   * - Hold buffers, slice and top, final
     - 4,413, 6,898
     - 4,214, 7,841
   * - Standard cells, slice and top's own, final
     - 35,475, 30,444
     - 35,464, 31,009
   * - Top drop at sign-off, VDD and VSS
     - 1.44%, 1.99%
     - 1.02%, 1.87%
   * - Slice drop at sign-off, VDD and VSS
     - 0.59%, 0.55%
     - 0.56%, 0.59%

The top's hold at FF is +3.9 ps against +3.5 ps, and its VSS drop falls
from 1.99% to 1.87% of its 2.0% share. Flat hold into the slices falls from
+26.7 to +18.3 ps at FF, and the slice's setup at sign-off from +20.8 to
+11.2 ps, since its global-route stage now repairs to 0 ps where release 1.2
aimed at 18 ps. The top's tree now takes 943 more hold buffers, over three
rounds of repair.

The comparison run, ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of 3498807 (35.6 minutes), gave the same figures, SIGNOFF PASS at both levels
(29 and 30 checks passed, the recorded figures among them), and the same two
own checks failed.

What was not run: no build with every slice margin 10 ps higher, the
settling build top 57 was not signed off, and the tree stage of release 1.2
was not surveyed.
