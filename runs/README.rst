Runs
====

Each row is one run of the flow. Slack is setup at the slow corner and hold at
the fast corner, with the SDC's 5% derates and uncertainty, on ideal clocks
and estimated wires (placement estimates at placement, global-route
estimates at global route). Routed runs give sign-off's slack instead, on
extracted wires with propagated clocks, over every corner. Cells and area are
the level's own standard cells without taps and fill, and utilization adds
the SRAMs. Records of the runs that decided something are linked in the last
column.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - ``PMT_DEPTH``
     - Cells
     - Planned
     - Area (um2, with SRAMs)
     - Estimated slack (ps)
     - Record
   * - S1
     - ``mmu_slice``
     - 682e627
     - 8
     - 30,037
     - 25,000
     - 6,481.2
     - -20
     - :doc:`slice_first_synthesis`
   * - S2
     - ``mmu_slice``
     - 98c3daa
     - 4, 5, 6, 8, 10
     - 24,986, 25,391, 26,317, 29,691, 33,199
     - 25,000
     - 5,385.5 to 7,099.0
     - -18 to -27
     - :doc:`slice_first_synthesis`
   * - T1
     - ``mmu_top``
     - 98c3daa
     - (slice black box)
     - 11,509
     - 12,000
     - 18,570.9
     - +8
     - :doc:`slice_first_synthesis`

Slice layout
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Cells
     - Area (um2)
     - Util.
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Record
   * - L1
     - first layout, 57.24 um tall, ways in two facing pairs
     - global route
     - 33,274
     - 5,947.3
     - 53.5%
     - -1,519.2 (placed +47.8)
     - -1,677,829
     - 0.0
     - 1,158
     - :doc:`slice_wire_estimates`
   * - L2
     - signal and clock wire values set per corner
     - global route
     - 35,256
     - 6,136.0
     - 54.7%
     - -935.8 (placed -176.7)
     - -1,213,441
     - 0.8
     - 2,156
     - :doc:`slice_wire_estimates`
   * - L3
     - second timing repair after legalization
     - global route
     - 36,899
     - 6,241.7
     - 54.7%
     - -160.8 (placed +30.4)
     - -36,022
     - 0.8
     - 1,574
     - :doc:`slice_congestion`
   * - L4
     - core 70.2 um tall
     - global route
     - 34,397
     - 6,059.9
     - 54.5%
     - -214.4 (placed +35.0)
     - -22,468
     - 0.6
     - 805
     - :doc:`slice_congestion`
   * - L5
     - R and W pins at the south end of both edges
     - global route
     - 34,334
     - 6,076.8
     - 54.6%
     - -299.6 (placed +20.7)
     - -108,080
     - 0.9
     - 1,239
     - :doc:`slice_congestion`
   * - L6
     - L5 with the pin channels at 75% density
     - global route
     - 34,578
     - 6,086.6
     - 54.7%
     - -752.9 (placed -13.9)
     - -368,251
     - 0.1
     - 1,347
     - :doc:`slice_congestion`
   * - L7
     - L5 with a region adjustment over the SRAMs on M5 and M6
     - global route
     - 34,334
     - 6,076.8
     - 54.6%
     - -291.4
     - -95,231
     - 0.9
     - 3,336
     - :doc:`slice_congestion`
   * - L8
     - outer ways face out, inner ways face one central channel
     - global route
     - 34,305
     - 6,057.6
     - 54.5%
     - -41.6 (placed -3.7)
     - -1,364
     - 0.5
     - 172
     - :doc:`slice_congestion`
   * - L9
     - L8 with the R and W pins back at the north end
     - global route
     - 34,228
     - 6,044.6
     - 54.4%
     - +5.6 (placed +32.8)
     - 0
     - 0.7
     - 12
     - :doc:`slice_congestion`
   * - L10
     - RTL 04948b7 (``PMT_DEPTH`` 6), 100 congestion rounds
     - global route
     - 30,351
     - 5,300.3
     - 54.4%
     - -14.1 (placed +35.3)
     - -25
     - 0.4
     - 5
     - :doc:`slice_stage_margin`
   * - L11
     - placement aims at 50 ps of setup margin
     - global route
     - 30,387
     - 5,322.4
     - 54.6%
     - +25.5 (placed +47.1)
     - 0
     - 0.6
     - 13
     - :doc:`slice_stage_margin`
   * - L12
     - RTL 6d84082, as L11
     - global route
     - 30,801
     - 5,321.8
     - 54.6%
     - +3.5 (placed +70.8)
     - 0
     - 0.3
     - 38
     - :doc:`slice_congestion`
   * - L13
     - L12 with a row halo of 2.0 um around the SRAMs
     - global route
     - 30,468
     - 5,311.6
     - 54.5%
     - +51.0 (placed +73.9)
     - 0
     - 0.8
     - 3
     - :doc:`slice_congestion`

Slice routing and sign-off
--------------------------

Overflow is that of the global route. DRC counts the router's violations at
the end of detailed route, and sign-off's DRC and routing checks found none
beyond the kit's stock markers in these runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Cells
     - Area (um2)
     - Util.
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Record
   * - L14
     - clock tree, detailed route, fill, GDS and views
     - sign-off, FAIL
     - 33,748
     - 5,624.2
     - 57.0%
     - +27.1
     - 0
     - -7.3
     - 22
     - 0
     - :doc:`slice_route_signoff`
   * - L15
     - setup and hold repaired on extracted wires after route
     - sign-off, FAIL
     - 34,688
     - 5,694.0
     - 57.5%
     - +25.8
     - 0
     - +2.0
     - 22
     - 0
     - :doc:`slice_route_signoff`
   * - L16
     - fitted wire values, SRAM clock buffers, clock wires on M4 and M5
     - sign-off, FAIL
     - 35,051
     - 5,724.6
     - 57.8%
     - +16.3
     - 0
     - +7.4
     - 8
     - 0
     - :doc:`slice_route_signoff`, :doc:`slice_rc_fit`
   * - L17
     - M6 pairs and dense M5 over the SRAM row, slew repair of the scan enable
     - sign-off, OPEN (mutants and the record row pending)
     - 34,572
     - 5,689.2
     - 57.5%
     - +27.6
     - 0
     - +6.7
     - 7
     - 0
     - :doc:`slice_route_signoff`
   * - L17 again
     - the same layout rebuilt from a clean clone, byte for byte, and judged
       with the bench's core-reset fix
     - sign-off, PASS
     - 34,572
     - 5,689.2
     - 57.5%
     - +27.6
     - 0
     - +6.7
     - 7
     - 0
     - :doc:`signoff_clean_build`, :doc:`bench_resets_seed8`
   * - L18
     - core 62.64 um tall (die 200.72 x 63.72 um) for the outline attempts
     - final (flow)
     - 35,183
     - 5,735.3
     - 57.9%
     - +10.5 (global route -33.6)
     - 0
     - +9.9
     - 80
     - 0
     - :doc:`top_13_row_crossing`
   * - L19
     - L18 with clock, reset, test and scan pins at the east end of the north
       edge, chains in bands of rows
     - final (flow)
     - 34,558
     - 5,698.0
     - 57.6%
     - +12.9 (global route +1.7)
     - 0
     - +10.0
     - 
     - 0
     - :doc:`top_13_row_crossing`
   * - L20
     - place margin 35 ps, tree and route 0; pins of clock, reset, test and
       scan at the east end of the north edge (for top 15)
     - sign-off, PASS
     - 34,972
     - 5,717.5
     - 57.7%
     - +6.4
     - 0
     - +7.2
     - 
     - 0
     - :doc:`top_16_outline_signoff`
   * - L21
     - each chain starts and ends at the flip-flops nearest its ports (for
       top 16)
     - sign-off, PASS
     - 34,276
     - 5,668.7
     - 57.3%
     - +7.5
     - 0
     - +7.0
     - 
     - 0
     - :doc:`top_16_outline_signoff`
   * - L22
     - weighted fit, placement margin 45 ps, tree 6 ps kept through its hold repair (for top 18)
     - final, flow
     - 35,144
     - 5,730.3
     - 57.8%
     - +21.2 (flow)
     - 0
     - +10.3 (flow)
     - 
     - -
     - :doc:`top_18_weighted_fit`
   * - L23
     - drawn values fitted again on L22 (for top 19)
     - final, flow
     - 34,682
     - 5,686.7
     - 57.5%
     - +3.2 (flow)
     - 0
     - +9.7 (flow)
     - 
     - -
     - :doc:`top_20_short_nets`
   * - L24
     - nets under 20 um on the placement estimate, tree margin 0 (for top 20)
     - final, flow
     - 35,605
     - 5,768.9
     - 58.1%
     - +1.3 (flow)
     - 0
     - +10.1 (flow)
     - 
     - -
     - :doc:`top_20_short_nets`
   * - L25
     - tree margin 4 ps (for top 21)
     - final, flow
     - 35,543
     - 5,766.6
     - 58.1%
     - +3.0 (flow)
     - 0
     - +10.0 (flow)
     - 
     - -
     - :doc:`top_28_release_1_1`
   * - L26
     - tree margin 8 ps (for tops 22 to 28); release 1.1
     - sign-off, PASS (8658810)
     - 35,555
     - 5,765.2
     - 58.1%
     - +6.5
     - 0
     - +7.2
     - 
     - -
     - :doc:`top_28_release_1_1`
   * - L27
     - open extraction, constraints read again on each stage's parasitics, clock gates at their registers' median, placement model of the tree (registers moved with their gates)
     - final, flow
     - 35,194
     - 5,729.8
     - 57.8%
     - +2.1 (flow)
     - 0
     - +9.9 (flow)
     - 
     - -
     - :doc:`top_45_release_1_2`
   * - L28
     - placement and tree repaired on global routes
     - final, flow
     - 35,893
     - 5,789.1
     - 58.3%
     - +2.0 (flow)
     - 0
     - +9.9 (flow)
     - 
     - -
     - :doc:`top_45_release_1_2`
   * - L29
     - placement repaired on global routes, tree on the placement estimate
     - final, flow
     - 35,483
     - 5,761.6
     - 58.1%
     - -8.7 (flow)
     - -440
     - +10.0 (flow)
     - 
     - -
     - :doc:`top_45_release_1_2`
   * - L30
     - model mended: registers below a gate held at the edge
     - final, flow
     - 35,225
     - 5,733.9
     - 57.8%
     - +0.1 (flow)
     - 0
     - +9.9 (flow)
     - 
     - -
     - :doc:`top_45_release_1_2`
   * - L31
     - setup repair on global routes, margin 0 ps
     - final, flow
     - 35,233
     - 5,734.8
     - 57.9%
     - +0.5 (flow)
     - 0
     - +9.5 (flow)
     - 
     - -
     - :doc:`top_45_release_1_2`
   * - L32
     - global-route values fitted on L31, margins 8, 10, 18 and 0 ps; release 1.2
     - sign-off, PASS (aed322b and 9335960)
     - 35,475
     - 5,752.7
     - 58.0%
     - +20.8
     - 0
     - +9.8
     - 
     - -
     - :doc:`top_45_release_1_2`
   * - L33
     - the tree repairs once more on global routes, and the global-route stage reads its routes (margins 9, 10, 18, 0); stopped in its final stage
     - global route, flow
     - 34,341
     - 5,664.8
     - 57.3%
     - +11.4 (flow)
     - 0
     - +5.7 (flow)
     - 
     - -
     - :doc:`top_56_release_1_3`
   * - L34
     - tree: up to three rounds of repair, each ended by a fresh global route; margins 9, 0, 0, 0
     - final, flow
     - 35,927
     - 5,782.0
     - 58.2%
     - +6.8 (flow)
     - 0
     - +10.0 (flow)
     - 
     - -
     - :doc:`top_56_release_1_3`
   * - L35
     - placement margin 4
     - final, flow
     - 35,488
     - 5,745.2
     - 57.9%
     - +2.1 (flow)
     - 0
     - +10.0 (flow)
     - 
     - -
     - :doc:`top_56_release_1_3`
   * - L36
     - placement margin 7
     - final, flow
     - 35,464
     - 5,739.9
     - 57.9%
     - +7.6 (flow)
     - 0
     - +10.2 (flow)
     - 
     - -
     - :doc:`top_56_release_1_3`
   * - L37
     - tree: a repair on a fresh route, then a last one on incremental routes
     - final, flow
     - 35,343
     - 5,732.9
     - 57.8%
     - -12.8 (flow)
     - -600
     - +9.9 (flow)
     - 
     - -
     - :doc:`top_56_release_1_3`
   * - L38
     - L36 built again from 15be09b (that commit's message calls it L37); release 1.3
     - sign-off, PASS (15be09b and 3498807)
     - 35,464
     - 5,739.9
     - 57.9%
     - +11.2
     - 0
     - +10.2
     - 
     - -
     - :doc:`top_56_release_1_3`
   * - L39
     - final stage's hold margin -0.1 ps (tree 5 ps)
     - final, flow
     - 34,725
     - 5,682.3
     - 57.4%
     - +7.8 (flow)
     - 0
     - +2.0 (flow)
     - 
     - 0
     - :doc:`hold_account`
   * - L40
     - tree's hold margin 0
     - final, flow
     - 33,935
     - 5,626.5
     - 57.0%
     - -6.2 (flow)
     - -86
     - +0.9 (flow)
     - 
     - 0
     - :doc:`hold_account`
   * - L41
     - tree's hold margin -0.1 ps
     - final, flow
     - 33,286
     - 5,576.3
     - 56.6%
     - +2.3 (flow)
     - 0
     - +2.0 (flow)
     - 
     - 0
     - :doc:`hold_account`
   * - L42
     - hold cells free for hold repair alone
     - final, flow
     - 32,673
     - 5,511.1
     - 56.1%
     - -0.1 (flow)
     - -0
     - +2.0 (flow)
     - 
     - 0
     - :doc:`hold_account`
   * - L43
     - minimum input delays of the east inputs and reset from the top's arrival
     - final, flow
     - 33,367
     - 5,569.7
     - 56.5%
     - +12.8 (flow)
     - 0
     - +2.0 (flow)
     - 
     - 0
     - :doc:`hold_account`
   * - L44
     - chains ordered by clock leaf after the tree (links through inverters not yet followed)
     - final, flow
     - 33,056
     - 5,543.2
     - 56.3%
     - +2.4 (flow)
     - 0
     - +1.6 (flow)
     - 
     - 0
     - :doc:`hold_account`
   * - L45
     - chains ordered by clock leaf, whole
     - final, flow
     - 32,170
     - 5,498.4
     - 56.0%
     - +10.8 (flow)
     - 0
     - +2.0 (flow)
     - 
     - 0
     - :doc:`hold_account`
   * - L46
     - placement margin 6
     - final, flow
     - 32,012
     - 5,475.7
     - 55.8%
     - +3.5 (flow)
     - 0
     - +4.0 (flow)
     - 
     - 0
     - :doc:`hold_account`
   * - L47
     - L45 with the hold aim of 0.2 ps and the last repair's second round; first recording run of release 1.4 (601d04f)
     - sign-off, FAIL (hold in shift)
     - 32,185
     - 5,499.4
     - 56.0%
     - +6.9
     - 0
     - +2.1 (func), -28.1 (shift)
     - 
     - 0
     - :doc:`hold_account`
   * - L48
     - shift constraints with the east inputs' minimum delays, reset at 0 in both modes; release 1.4 (9bb1894)
     - sign-off, PASS (9bb1894)
     - 32,178
     - 5,499.0
     - 56.0%
     - +0.4
     - 0
     - +1.5
     - 
     - 0
     - :doc:`hold_account`
   * - L49
     - L48 with the global-route estimates on the extraction rules
     - final, flow
     - 32,193
     - 5,499.8
     - 56.0%
     - +17.6 (flow)
     - 0
     - +2.1 (flow)
     - 
     - 0
     - :doc:`top_75_estimate_rules`
   * - L50
     - L49 with every setup margin 4 ps higher
     - final, flow
     - 32,003
     - -
     - -
     - +14.2 (flow)
     - 0
     - +2.7 (flow)
     - 
     - 0
     - :doc:`top_75_estimate_rules`
   * - L51
     - L49 with every setup margin 8 ps higher
     - final, flow
     - 31,839
     - -
     - -
     - +11.4 (flow)
     - 0
     - +1.3 (flow)
     - 
     - 0
     - :doc:`top_75_estimate_rules`
   * - L52
     - L48 with every setup margin 4 ps higher
     - final, flow
     - 32,007
     - 5,485.4
     - 55.9%
     - +13.0 (flow)
     - 0
     - +2.7 (flow)
     - 
     - 0
     - :doc:`top_75_estimate_rules`
   * - L53
     - L48 with every setup margin 8 ps higher
     - final, flow
     - 31,839
     - 5,490.7
     - 55.9%
     - +14.4 (flow)
     - 0
     - +0.5 (flow)
     - 
     - 0
     - :doc:`top_75_estimate_rules`
   * - L54
     - fourteen-cell spare groups on two TIELO cells (release 1.7), the flip-flops' clock pins open
     - global route, flow; stopped in detailed route
     - 32,655
     - 5,563.8
     - 56.5%
     - +1.4 (flow)
     - 0
     - +1.4 (flow)
     - 
     - 0
     - :doc:`spare_cells`
   * - L55
     - clock pins of the spare flip-flops tied
     - final, flow; sign-off of slack
     - 32,593
     - 5,571.9
     - 56.6%
     - +0.3 (flow)
     - 0
     - +2.0 (flow)
     - 
     - 0
     - :doc:`spare_cells`
   * - L56
     - tie nets named apart from their cells
     - sign-off of structure, equivalence, parasitics
     - 32,593
     - 5,571.9
     - 56.6%
     - +0.3 (flow)
     - 0
     - +2.0 (flow)
     - 
     - 0
     - :doc:`spare_cells`
   * - L57
     - eighteen-cell groups with a TIEHI, an XOR2, an XNOR2 and four INVs (review S-2, S-3)
     - sign-off, PASS (4ec9816 and its parents)
     - 32,856
     - 5,593.6
     - 57.1%
     - +18.5
     - 0
     - +2.6
     - 
     - 0
     - :doc:`spare_cells`
   * - L58
     - L57 with the placement margin of 80 ps
     - final, flow
     - 32,636
     - 5,577.5
     - 56.6%
     - +7.2 (flow)
     - 0
     - +0.2 (flow)
     - 
     - 0
     - :doc:`spare_cells`
   * - L57 (release 1.7)
     - L57 rebuilt in the recording run of a fresh clone of 94a4182, the same final DEF
     - sign-off, PASS (94a4182)
     - 32,856
     - 5,593.6
     - 57.1%
     - +18.5
     - 0
     - +2.6
     - 
     - 0
     - :doc:`spare_cells`

Equivalence
-----------

The placed slice netlist is proved against the RTL with ``scan_en`` held at 0.
Runs E1 to E6 are recorded in :doc:`slice_equivalence`: every run at
``PMT_DEPTH`` 6 ended without an answer, up to 1,500 s, and the same RTL at
``PMT_DEPTH`` 8 proved equal in 10 s.
Runs E8 to E13 in :doc:`equivalence_final` prove the placed and the final
netlists of both levels equal to the RTL, at 8 s or less each, and show that
every register that sign-off's own comparison leaves to random simulation
reaches a compared pin.

Top layout
----------

The top's runs place the slice by its abstract. Runs top 1 to top 4 end at
global route, on estimated wires and ideal clocks. From top 6 on the runs
reach GDS on the slice's routed views and GDS; their slack is sign-off's where
a sign-off run judged the layout, and the flow's own extraction otherwise
(marked "flow"). Overflow is the global route's beyond the capacity that it
keeps free for detailed routing, and DRC counts the router's violations at
the end of detailed route; sign-off's DRC found no marker beyond the kit's
stock classes in the runs that it judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Own cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Record
   * - top 1
     - first floorplan, 423.20 x 270.00 um
     - global route
     - 32,096
     -
     - -277.2
     - -9,117
     - -6.3
     - 52 edges
     -
     - :doc:`top_01_first_route`
   * - top 2
     - wider columns, 439.18 x 270.00 um
     - global route
     - 32,905
     -
     - -276.9
     - -9,420
     -
     - 66 edges
     -
     - :doc:`top_02_column_widths`
   * - top 3
     - east pins packed towards the strips, 433.19 x 270.00 um
     - global route
     - 31,516
     - 3,918.3
     - -277.0
     - -9,163
     - -5.8
     - 0
     -
     - :doc:`top_03_east_pins`
   * - top 4
     - slice's own views (L11), west column 36 um, 374.22 x 321.84 um
     - global route
     - 28,873
     - 3,657.3
     - +7.9
     - 0
     - -6.2
     - 0
     -
     - :doc:`top_04_slice_views`
   * - top 5
     - first clock tree, on the slice's placed views
     - clock tree
     - 36,558
     - 4,447.1
     - -2,963.0
     - -3,157,170
     - -3,304.9
     -
     -
     - :doc:`top_05_clock_tree`
   * - top 6
     - slice's routed views, SRAMs on the nearest leaf
     - GDS
     - 32,951
     - 4,007.9
     - +25.6 (flow)
     - 0
     - +9.5 (flow)
     - 0
     - 0
     - :doc:`top_05_clock_tree`
   * - top 7
     - one M6 strap pair in four across the SRAM row; sign-off run 1
     - sign-off
     - 32,185
     - 3,996.1
     - +19.4
     - 0
     - -0.4
     - 0
     - 0
     - :doc:`top_06_row_straps`, :doc:`top_07_first_signoff`
   * - top 8
     - fitted wire values, stage margins, a leaf buffer for each SRAM,
       synthesis of the current RTL; sign-off run 3 (IR drop 2.03%)
     - sign-off
     - 32,753
     - 4,068.2
     - +7.7
     - 0
     - +11.4
     - 0
     - 0
     - :doc:`top_07_first_signoff`
   * - top 9
     - M8 and M9 mesh at 10.8 um; sign-off run 4 (IR drop 1.30%)
     - sign-off
     - 32,685
     - 4,062.2
     - +5.8
     - 0
     - +12.7
     - 0
     - 0
     - :doc:`top_07_first_signoff`
   * - top 10
     - route-stage setup margin of 20 ps; put back
     - final (flow)
     - 32,669
     - 4,063.8
     - +15.0
     - 0
     - +10.2
     - not kept
     - not kept
     - :doc:`top_08_ready_outputs`
   * - top 11
     - hold buffers taken off the ready outputs, on the slice's L17 views;
       sign-off run 5 from a clean clone
     - sign-off, PASS
     - 32,683
     - 4,062.1
     - +13.4
     - 0
     - +11.4
     - 0
     - 0
     - :doc:`top_08_ready_outputs`, :doc:`signoff_clean_build`
   * - top 11, views
     - the slices' and top's timing views on the open extractor's parasitics,
       no hold-buffer removal at the ready outputs
     - final (flow)
     - 
     - 
     - flat +10.6 into, +22.3 out of the slices
     - 
     - flat +19.7 into, +42.1 out of the slices
     - 
     - 
     - :doc:`top_09_boundary_views`
   * - top 11, ECO
     - ECO stage on the routed database, setup and hold on extracted wires
     - final (flow)
     - 
     - 
     - +25.0
     - 0
     - +14.0
     - 
     - 0
     - :doc:`top_10_eco_stage`
   * - top 12
     - slice L18, channels 2.5 um, columns 24, 8 and 12 um, 363.69 x 264.60 um
     - global route
     - 19,669
     - 2,755.0
     - -11.7 (placed +18.8)
     - -12
     - -5.2
     - 32 edges
     - 
     - :doc:`top_12_flat_slice_columns`
   * - top 13
     - slices 1 and 2 cross the SRAM row on M6, columns 10.9, 6 and 3 um,
       336.10 x 264.60 um (88,932 um2), slice L19
     - final (flow)
     - 28,127
     - 3,523.8
     - -21.5 (global route +10.2 on L18)
     - -132
     - +8.8
     - 14 edges at global route
     - 0
     - :doc:`top_13_row_crossing`
   * - top 14
     - SRAM row against the south edge, slices 2 and 3 cross it
     - global route
     - 19,836
     - 2,764.6
     - -387.0 (placed +21.3)
     - -6,544
     - -6.4
     - 12,975 edges
     - 
     - :doc:`top_14_row_south`
   * - top 15
     - the fixes of review round 3, slice L20; sign-off from a fresh clone of
       0b494aa
     - sign-off, FAIL (electrical)
     - 
     - 
     - +9.4
     - 0
     - +10.0
     - 
     - 0
     - :doc:`top_16_outline_signoff`
   * - top 16
     - chains end beside their ports (slice L21), port buffers kept, scan
       enable repaired for slew, M6 pairs in the west column; sign-off from
       fresh clones of fafd890 (recorded) and 35831cf (release run)
     - sign-off, PASS
     - 30,879
     - 3,747.9
     - +20.9
     - 0
     - +13.7
     - 
     - 0
     - :doc:`top_16_outline_signoff`
   * - top 17
     - clock nets on the placement estimate at the route stage (slice L21)
     - final, flow
     - 29,567
     - 3,585.9
     - +7.5 (flow)
     - 0
     - +13.6 (flow)
     - 341 edges
     - 0
     - :doc:`top_17_clock_estimate`
   * - top 18
     - fit weighted by capacitance (slice L22)
     - final, flow
     - 29,520
     - 3,568.0
     - +1.9 (flow)
     - 0
     - +8.5 (flow)
     - 1,420 edges
     - 0
     - :doc:`top_18_weighted_fit`
   * - top 19
     - drawn values fitted again (slice L23); tree stage at -106.3 ps
     - tree, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_20_short_nets`
   * - top 20
     - nets under 20 um on the placement estimate, ECO setup margin 0 (slice L24)
     - final, flow
     - 29,750
     - 3,610.5
     - +3.9 (flow)
     - 0
     - +13.7 (flow)
     - 1,011 edges
     - 0
     - :doc:`top_20_short_nets`
   * - top 21
     - placement margin 45 ps, tree 90 ps (slice L25)
     - final, flow
     - 28,917
     - 3,537.9
     - +18.6 (flow)
     - 0
     - +6.5 (flow)
     - 273 edges
     - 0
     - :doc:`top_28_release_1_1`
   * - top 22
     - placement timing read before global route, margins 70 and 70 ps (slice L26)
     - final, flow
     - 30,238
     - 3,645.7
     - +1.7 (flow)
     - 0
     - +11.1 (flow)
     - 134 edges
     - 0
     - :doc:`top_28_release_1_1`
   * - top 23
     - margins 200 and 120 ps
     - final, flow
     - 30,171
     - 3,695.7
     - +2.8 (flow)
     - 0
     - +10.6 (flow)
     - 128 edges
     - 0
     - :doc:`top_28_release_1_1`
   * - top 24
     - margins 80 and 90 ps, ECO hold margin -0.1 ps
     - final, flow
     - 30,269
     - 3,635.5
     - +7.8 (flow)
     - 0
     - +2.4 (flow)
     - 96 edges
     - 0
     - :doc:`top_28_release_1_1`
   * - top 25
     - margins 80 and 100 ps
     - final, flow
     - 31,703
     - 3,743.9
     - -0.5 (flow)
     - -1
     - +0.1 (flow)
     - 66 edges
     - 0
     - :doc:`top_28_release_1_1`
   * - top 26
     - margins 100 and 90 ps
     - final, flow
     - 35,279
     - 4,059.5
     - -85.0 (flow)
     - -18,830
     - +1.2 (flow)
     - 143 edges
     - 0
     - :doc:`top_28_release_1_1`
   * - top 27
     - margins 90 and 110 ps
     - final, flow
     - 29,456
     - 3,571.1
     - +2.8 (flow)
     - 0
     - +10.8 (flow)
     - 240 edges
     - 0
     - :doc:`top_28_release_1_1`
   * - top 28
     - margins 70 and 70 ps, ECO hold margin -0.1 ps (slice L26); release 1.1
     - sign-off, FAIL (slack, one endpoint; 8658810)
     - 29,421
     - 3,582.9
     - -15.9
     - -16
     - +8.3
     - 134 edges
     - 0
     - :doc:`top_28_release_1_1`
   * - top 29
     - ECO setup margin 20 ps (no repair move gained)
     - final, flow
     - 29,421
     - 3,583.0
     - +3.8 (flow)
     - 0
     - +9.2 (flow)
     - 134 edges
     - 0
     - :doc:`top_28_release_1_1`
   * - top 30
     - clock-gate checks with 25 ps more uncertainty from the tree on
     - final, flow
     - 29,120
     -
     - -15.8 (flow, with that uncertainty)
     - -109
     - +1.4 (flow)
     -
     - 0
     - :doc:`top_28_release_1_1`
   * - top 31
     - a buffer in front of ``u_east2.u_r``'s clock gate in the ECO
     - final, flow
     - 29,422
     - 3,583.0
     - -30.2 (flow)
     - -361
     - -12.2 (flow)
     - 134 edges
     - 0
     - :doc:`top_28_release_1_1`
   * - top 32
     - open extraction, constraints read again, gates at their median, model with registers moved, tree repaired on global routes (slice views of release 1.1)
     - ECO, flow
     - 32,257
     - 3,857.0
     - +14.4 (flow)
     - 0
     - +11.4 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 33
     - placement also repaired on global routes, tree margin 5 ps
     - ECO, flow
     - 29,559
     - 3,592.6
     - -18.2 (flow)
     - -18
     - +4.9 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 34
     - top 33 with tree margin 70 ps
     - ECO, flow
     - 29,554
     - 3,592.3
     - -17.8 (flow)
     - -18
     - +5.0 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 35
     - model mended, placement on its estimate again, margins 70, 70, 0, 0 ps
     - ECO, flow
     - 30,270
     - 3,653.2
     - +3.3 (flow)
     - 0
     - +3.9 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 36
     - margins 110, 16, 4 and 0 ps
     - final, flow
     - 31,820
     - 3,769.9
     - +7.6 (flow)
     - 0
     - +0.1 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 37
     - global-route values fitted on top 36
     - final, flow
     - 31,622
     - 3,741.7
     - -22.2 (flow)
     - -135
     - -0.4 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 38
     - slice L32's views; the tree builder moved gates
     - final, flow
     - 39,204
     - 4,498.1
     - -195.9 (flow)
     - -20,990
     - -137.1 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 39
     - gates held FIRM while the tree is built
     - final, flow
     - 30,311
     - 3,633.6
     - -39.1 (flow)
     - -45
     - +3.8 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 40
     - gates sized by register count
     - sign-off, FAIL (electrical, one pin over the slew limit; aed322b)
     - 30,402
     - 3,639.5
     - +8.5
     - 0
     - +3.5
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 41
     - drawn values fitted on top 40, margins 155, 46, 0 and 0 ps
     - final, flow
     - 30,176
     - 3,619.5
     - -48.9 (flow)
     - -198
     - -24.4 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 42
     - top 41 with every margin 10 ps higher
     - final, flow
     - 29,632
     - 3,565.1
     - -34.2 (flow)
     - -38
     - -3.4 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 43
     - top 40 with every margin 10 ps higher
     - final, flow
     - 30,327
     - 3,635.5
     - -31.9 (flow)
     - -124
     - +8.6 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 44
     - top 40 again (same figures)
     - final, flow
     - 30,402
     - 3,639.5
     - +8.7 (flow)
     - 0
     - +3.4 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 45
     - up to two more rounds of the ECO's electrical repair on extracted wires; release 1.2
     - sign-off, PASS (9335960)
     - 30,443
     - 3,642.2
     - +9.6
     - 0
     - +3.5
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 46
     - top 45 rebuilt after d955e37 (two procedures shared, no change in behaviour): final DEF identical
     - final, flow
     - 30,443
     - 3,642.2
     - +8.4 (flow)
     - 0
     - +3.4 (flow)
     - -
     - 0
     - :doc:`top_45_release_1_2`
   * - top 47
     - release 1.2's flow rebuilt for the route survey (same figures as top 45)
     - final, flow
     - 30,443
     - 3,642.2
     - +8.4 (flow)
     - 0
     - +3.4 (flow)
     - -
     - 0
     - :doc:`route_survey`
   * - top 48
     - L32; one tree repair whose routes the route stage reads; read registers of ports 1 and 2 kept to the east half of the row's width
     - tree, flow
     - 28,869
     - 3,531.2
     - -115.8 (flow)
     - -367
     - -19.0 (flow)
     - -
     - -
     - :doc:`top_56_release_1_3`
   * - top 49
     - L34; regions over the whole north and south fields
     - placement, flow
     - 28,400
     - 3,851.2
     - -763.3 (flow)
     - -131,657
     - +0.3 (flow)
     - -
     - -
     - :doc:`top_56_release_1_3`
   * - top 50
     - L35; port 2's read registers south of the row over the middle half of its width
     - final, flow
     - 29,502
     - 3,565.1
     - -8.8 (flow)
     - -13
     - +8.6 (flow)
     - -
     - 0
     - :doc:`top_56_release_1_3`
   * - top 51
     - L36; up to five tree rounds
     - tree, flow
     - 30,562
     - 3,662.6
     - -11.1 (flow)
     - -11
     - +15.2 (flow)
     - -
     - -
     - :doc:`top_56_release_1_3`
   * - top 52
     - L37; the tree's last repair on incremental routes
     - tree, flow
     - 29,809
     - 3,583.5
     - -39.7 (flow)
     - -107
     - +13.2 (flow)
     - -
     - -
     - :doc:`top_56_release_1_3`
   * - top 53
     - L38; three tree rounds; the ECO looks at the slice clock pins first; margins 110, 0, 0, 0
     - final, flow
     - 30,651
     - 3,667.9
     - +0.1 (flow)
     - 0
     - +1.7 (flow)
     - -
     - 0
     - :doc:`top_56_release_1_3`
   * - top 54
     - placement margin 70, route margin 4
     - final, flow
     - 31,008
     - 3,699.8
     - +7.1 (flow)
     - 0
     - +3.8 (flow)
     - -
     - 0
     - :doc:`top_56_release_1_3`
   * - top 55
     - placement margin 85, route margin 0
     - final, flow
     - 30,239
     - 3,637.0
     - -27.3 (flow)
     - -27
     - +3.5 (flow)
     - -
     - 0
     - :doc:`top_56_release_1_3`
   * - top 56
     - top 54 built again: final DEF identical; release 1.3
     - sign-off, PASS (15be09b and 3498807)
     - 31,008
     - 3,699.8
     - +7.4
     - 0
     - +3.9
     - -
     - 0
     - :doc:`top_56_release_1_3`
   * - top 57
     - top 56 with every top margin 10 ps higher (settling build)
     - final, flow
     - 31,798
     - 3,774.2
     - +16.5 (flow)
     - 0
     - +2.8 (flow)
     - -
     - 0
     - :doc:`stage_margins`
   * - top 58
     - top 56 rebuilt after a5a716f (the slice pins' target and buffer shared by the tree and the ECO, no change in behaviour): final DEF identical
     - final, flow
     - 31,008
     - 3,699.8
     - +7.1 (flow)
     - 0
     - +3.8 (flow)
     - -
     - 0
     - :doc:`top_56_release_1_3`
   * - top 59
     - L38's views; tree and route hold margins -0.1 ps
     - final, flow
     - 24,554
     - 3,168.7
     - +2.7 (flow)
     - 0
     - -1.2 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 60
     - hold cells free for hold repair alone
     - final, flow
     - 23,818
     - 3,101.2
     - +18.9 (flow)
     - 0
     - -15.1 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 61
     - chains by leaf, the ECO's hold after its slew repair, release 1.3's hold margins
     - final, flow
     - 26,785
     - 3,281.5
     - -70.5 (flow)
     - -70
     - +4.1 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 62
     - top 60 with chains by leaf and the ECO's hold last
     - final, flow
     - 23,839
     - 3,110.7
     - +9.8 (flow)
     - 0
     - +0.7 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 63
     - top 62 on L45's views
     - final, flow
     - 23,824
     - 3,108.0
     - +7.7 (flow)
     - 0
     - +0.4 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 64
     - top 62 on L43's views
     - final, flow
     - 23,767
     - 3,105.9
     - +12.6 (flow)
     - 0
     - +1.1 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 65
     - top 63 with u_east2.u_w's registers kept to the west quarter of the strip south of the SRAM row
     - global route, flow (stopped)
     - 24,772
     - 3,192.8
     - -66.5 (flow)
     - -866
     - +0.3 (flow)
     - -
     - -
     - :doc:`hold_account`
   * - top 66
     - top 63 with tree clusters up to 60 um
     - final, flow
     - 23,836
     - 3,109.9
     - +12.4 (flow)
     - 0
     - +0.7 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 67
     - top 63 with u_east2.u_w's registers kept to the south-east corner and the east column
     - tree, flow (stopped)
     - 25,362
     - 3,257.2
     - -428.7 (flow)
     - -35,437
     - -0.8 (flow)
     - -
     - -
     - :doc:`hold_account`
   * - top 68
     - top 66 on L38's views
     - final, flow
     - 23,729
     - 3,094.0
     - +5.5 (flow)
     - 0
     - +2.2 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 69
     - top 66 on L43's views
     - final, flow
     - 23,844
     - 3,109.4
     - +15.9 (flow)
     - 0
     - +0.3 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 70
     - top 66 with placement margin 122 and route margin 0
     - final, flow
     - 23,788
     - 3,097.4
     - +11.6 (flow)
     - 0
     - +0.3 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 71
     - top 70 on L38's views
     - final, flow
     - 23,712
     - 3,085.9
     - +0.1 (flow)
     - 0
     - +1.9 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 72
     - top 70 on L43's views
     - final, flow
     - 24,054
     - 3,119.5
     - +6.8 (flow)
     - 0
     - -0.1 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 73
     - top 70 with the hold aim and the ECO's hold rounds, on L47's views
     - final, flow
     - 23,766
     - 3,104.7
     - +9.9 (flow)
     - 0
     - +1.1 (flow)
     - -
     - 0
     - :doc:`hold_account`
   * - top 74
     - top 73 on L48's views; release 1.4 (9bb1894)
     - sign-off, PASS (9bb1894)
     - 23,713
     - 3,098.3
     - +17.7
     - 0
     - +1.1
     - -
     - 0
     - :doc:`hold_account`
   * - top 75
     - top 74's flow with the global-route estimates on the extraction rules, on L48's views
     - final, flow
     - 23,996
     - 3,122.4
     - -109.3 (flow)
     - -109
     - +0.5 (flow)
     - -
     - 0
     - :doc:`top_75_estimate_rules`
   * - top 76
     - top 75 with placement margin 70 and setup repair after the ECO's slew repair; release 1.5 (98e5663)
     - sign-off, PASS (98e5663)
     - 24,059
     - 3,125.4
     - +14.2
     - 0
     - +0.5
     - -
     - 0
     - :doc:`top_75_estimate_rules`
   * - top 77
     - top 76 with every setup margin 4 ps higher
     - final, flow
     - 23,714
     - 3,102.6
     - -15.7 (flow)
     - -22
     - +0.7 (flow)
     - -
     - 0
     - :doc:`top_75_estimate_rules`
   * - top 78
     - top 76 with every setup margin 8 ps higher
     - final, flow
     - 23,981
     - 3,119.3
     - +10.2 (flow)
     - 0
     - +0.6 (flow)
     - -
     - 0
     - :doc:`top_75_estimate_rules`
   * - top 79
     - top 76 on L49's views
     - final, flow
     - 23,907
     - -
     - -6.3 (flow)
     - -6
     - +1.0 (flow)
     - -
     - 0
     - :doc:`top_75_estimate_rules`
   * - top 80
     - top 77 on L49's views
     - final, flow
     - 23,993
     - -
     - -17.9 (flow)
     - -18
     - +0.3 (flow)
     - -
     - 0
     - :doc:`top_75_estimate_rules`
   * - top 81
     - top 78 on L49's views
     - final, flow
     - 23,808
     - -
     - -9.9 (flow)
     - -10
     - +0.3 (flow)
     - -
     - 0
     - :doc:`top_75_estimate_rules`
   * - top 82
     - top 76 with placement margin 143
     - final, flow
     - 23,896
     - 3,098.9
     - -38.2 (flow)
     - -179
     - +0.9 (flow)
     - -
     - 0
     - :doc:`top_75_estimate_rules`
   * - top 83
     - top 82 with every setup margin 4 ps higher
     - final, flow
     - 23,659
     - 3,087.9
     - +6.4 (flow)
     - 0
     - +0.5 (flow)
     - -
     - 0
     - :doc:`top_75_estimate_rules`
   * - top 84
     - top 76's flow with 35 spare groups (release 1.7), on L57
     - sign-off, all but the record against release 1.5
     - 24,652
     - 3,194.7
     - +23.0
     - 0
     - +0.2
     - -
     - 0
     - :doc:`spare_cells`
   * - top 85
     - top 84 with every setup margin 4 ps higher
     - final, flow
     - 24,473
     - 3,180.3
     - +6.4 (flow)
     - 0
     - +0.2 (flow)
     - -
     - 0
     - :doc:`spare_cells`
   * - top 86
     - top 84 with every setup margin 8 ps higher
     - final, flow
     - 24,554
     - 3,189.2
     - +20.6 (flow)
     - 0
     - +1.5 (flow)
     - -
     - 0
     - :doc:`spare_cells`
   * - top 87
     - top 84 on L58, placement margin 150 ps and global-route margin 8 ps
     - final, flow
     - 24,619
     - 3,179.2
     - -0.5 (flow)
     - -1
     - +1.1 (flow)
     - -
     - 0
     - :doc:`spare_cells`
   * - top 88
     - top 84's flow on L58
     - final, flow
     - 24,964
     - 3,223.4
     - -0.4 (flow)
     - 0
     - +0.1 (flow)
     - -
     - 0
     - :doc:`spare_cells`
   * - top 84 (release 1.7)
     - top 84 rebuilt in the recording run of a fresh clone of 94a4182, the same final DEF
     - sign-off, PASS (94a4182)
     - 24,652
     - 3,194.7
     - +23.0
     - 0
     - +0.2
     - -
     - 0
     - :doc:`spare_cells`

ECO
---

The ECO's builds run ``flow/eco/`` on the final top of release 1.5 (top 76),
and from eco 5 on that of release 1.7 (top 84).
Cells are the top's own standard cells after the ECO, and slack is
sign-off's where a sign-off run judged the build, the flow's extraction
otherwise (marked "flow"). Each build routed with no violation of the router.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Own cells
     - Area (um2)
     - WNS (ps)
     - Hold (ps)
     - Added, removed
     - Record
   * - eco 1
     - the first stage scripts, the level's hold margin of -0.1 ps
     - sign-off of frozen and slack
     - 24,399
     - 3,161.5
     - +13.9
     - -3.9
     - 634, 293
     - :doc:`eco_fault_count`
   * - eco 2
     - hold margin 10 ps
     - final, flow
     - 24,696
     - 3,180.3
     - +4.9 (flow)
     - +1.1 (flow)
     - 931, 293
     - :doc:`eco_fault_count`
   * - eco 3
     - hold margin 5 ps
     - sign-off of frozen and slack
     - 24,484
     - 3,167.2
     - +13.7
     - +1.3
     - 719, 293
     - :doc:`eco_fault_count`
   * - eco 4
     - the review's findings (clock leaves per register, balanced chains,
       hold checked at the patch's ends)
     - sign-off, all but the bench groups
     - 24,402
     - 3,162.0
     - +13.7
     - +1.3
     - 637, 293
     - :doc:`eco_fault_count`
   * - eco 4 (release 1.6)
     - eco 4 rebuilt in the recording run of a fresh clone of 32a473e, the same
       final DEF
     - sign-off, PASS (32a473e)
     - 24,402
     - 3,162.0
     - +13.7
     - +1.3
     - 637, 293
     - :doc:`eco_fault_count`
   * - eco 5
     - release 1.6's stages on top 84 (release 1.7)
     - repair, flow; the final stage stopped
     - 24,981
     - 3,233.0
     - +8.4 (flow)
     - -7.7 (flow)
     - 693, 294
     - :doc:`spare_cells`
   * - eco 6
     - new flip-flops chained by clock; clock arrivals pass the spare flip-flops by
     - final, flow
     - 24,975
     - 3,232.5
     - +8.4 (flow)
     - -0.2 (flow)
     - 688, 294
     - :doc:`spare_cells`
   * - eco 7
     - start nets into ends under 1 ps of hold freed for the hold repair
     - sign-off, all but the record against release 1.6
     - 24,984
     - 3,233.1
     - +22.3
     - +1.9
     - 697, 294
     - :doc:`spare_cells`
   * - eco 7 (release 1.7)
     - eco 7 rebuilt in the recording run of a fresh clone of 94a4182, the same final DEF
     - sign-off, PASS (94a4182)
     - 24,984
     - 3,233.1
     - +22.3
     - +1.9
     - 697, 294
     - :doc:`eco_fault_count`

Metal-only change
-----------------

The metal-only change's builds run ``flow/eco/metal_patch.tcl``,
``metal_route.tcl`` and ``final.tcl`` on the FAULT_COUNT top of release 1.7
(eco 7). No build adds, removes, resizes or moves a cell; each takes 33 spare
cells of groups 15, 16 and 17. Slack is sign-off's where a sign-off run
judged the build, the flow's otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Nets rerouted
     - WNS (ps)
     - Hold (ps)
     - Mask layers
     - Record
   * - us 1
     - the write flop on ``b_pending``'s leaf
     - patch, flow; stopped
     - 66 planned
     - +8.4 (flow)
     - -3.2 (flow, estimate)
     - -
     - :doc:`metal_change`
   * - us 2
     - clock leaves whose sinks meet hold by 10 ps
     - sign-off of frozen, goals, structure, equiv and slack
     - 68
     - +22.3
     - +1.9
     - 13
     - :doc:`metal_change`
   * - us 3
     - global routes of the changed nets on M2 to M4
     - final, flow
     - -
     - +8.4 (flow)
     - +1.2 (flow)
     - 13
     - :doc:`metal_change`
   * - us 4
     - us 2's stages as committed
     - sign-off, all but design, levels and record
     - 68
     - +22.3
     - +1.9
     - 13
     - :doc:`metal_change`
   * - us 4 (release 1.8)
     - us 4 rebuilt in the recording run of a fresh clone of 565cc08, the
       same final DEF
     - sign-off, PASS (565cc08; comparison run of 879d2c6 the same)
     - 68
     - +22.3
     - +1.9
     - 13
     - :doc:`metal_change`
   * - us 5
     - tapped nets keep their wires
     - final, flow; DEF identical to us 4
     - -
     - +8.4 (flow)
     - +1.2 (flow)
     - -
     - :doc:`metal_change`

Bench
-----

The bench's runs that decided something are recorded in
:doc:`bench_resets_seed8` (the resets run with seed 8, a fault of the bench
itself) and :doc:`bench_mutant_survivors` (checks for the mutants that
survived, and the model cases as directed steps),
:doc:`bench_control_reset_parity` (the control reset during a shootdown at
both parities) and :doc:`ci_mutants` (CI with the mutant check at both levels,
and where its time goes). The correlation of global-route and extracted slack
of each level is in :doc:`slice_correlation` and :doc:`top_correlation`, and the
stage losses in :doc:`stage_margins`.

Releases
--------

The recording and comparison runs of releases 1.0 to 1.7, their figures
against the release before, their changes and the items that each left open
are in :doc:`releases`.

Notes
-----

Runs L1 to L9 are on the RTL of 682e627 and the edits that followed it up to
98c3daa, with ``PMT_DEPTH`` 8; their cell counts move with those edits. The
current layouts are L57, 200.72 by 63.72 um with four chains of 2,125 to
2,126 flip-flops and 54 spare groups, and top 84 (release 1.7, SIGNOFF PASS at
both levels), whose pictures are ``top_84_release_1_7.png``,
``spare_cells_slice.png`` and ``spare_cells_top.png``; top 76 and L48 are
release 1.5 (``top_76_release_1_5.png``, ``slice_L48_release_1_4.png``); top 74 is release 1.4, top 56 is release 1.3, top 45 release 1.2, top 28 (release 1.1) failed
sign-off on one endpoint, and top 16 is release 1.0.
``slice_final.png`` shows the earlier slice L17 (cells only). ``slice_groute.png`` shows run L13 after
global route.

.. image:: slice_final.png
   :alt: the routed slice of run L17, cells only: way SRAMs in the middle of
         the south edge, the pin channels beside them
