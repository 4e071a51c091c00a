Global-route crowding and detours
==================================

Release 1.2 left the top's RC fit, most stage margins and one clock gate's
branch open, and its records pointed at long nets that global route sends
round the SRAM row and up the west column. This record measures that
crowding at the tree and route stages of both levels, before and after the
changes of release 1.3.

Method
------

Every tree and route stage writes its global routes as segments, its DEF,
the pins of every net and the nets on the worst setup path at SS of each of
the latest endpoints (``write_route_survey`` in ``flow/lib/survey.tcl``).
``make survey`` runs ``flow/lib/route_survey.py`` on them. Usage is the
global-route wire length of a layer inside a region over the free track
length there: the tracks of the layer's preferred direction less those under
a macro's obstruction on that layer and under a supply shape. The router
derates its own capacity by 25% on M2 to M7 (5% on M6), so its usage reads
about a third higher than these figures. Regions come from the macros'
places (the top's west column lies between the slices and the SRAM row, its
east column between the row and the east edge). A net is listed as sent round
where its global route is at least 1.3 times and 10 um longer than its
shortest tree, which is exact for up to three pins and an upper bound (the
spanning tree) above. Nets under 20 um are left out, since global routes join
gcell centres.

Release 1.2's flow was rebuilt as run top 47 (the same figures as top 45)
and its route stage's fresh global route was written by a script of its own,
since that flow wrote no survey. The slice's L32 routes were made the same
way from its tree database, and read -23.9 ps as its global-route stage
did. The tree stage of release 1.2 was not surveyed. Release 1.3's figures
come from runs top 56 (the same DEF as top 54) and L38, whose stages write
the survey themselves.

Usage of the top
----------------

.. list-table:: Usage in percent on the route stage's global routes, top 47 (release 1.2) and top 56 (release 1.3)
   :header-rows: 1

   * - Region
     - M3
     - M4
     - M5
     - M6
     - M7
     - M2 to M7
   * - west column
     - 54.1 / 51.9
     - 42.4 / 39.0
     - 48.4 / 46.6
     - 47.2 / 43.0
     - 49.7 / 48.5
     - 44.5 / 41.9
   * - east column
     - 47.2 / 45.0
     - 17.8 / 17.6
     - 43.4 / 42.7
     - 24.2 / 21.6
     - 49.8 / 47.5
     - 32.0 / 31.0
   * - row channels
     - 22.5 / 18.7
     - 8.9 / 9.0
     - 24.2 / 21.0
     - 23.0 / 23.2
     - 22.1 / 19.0
     - 16.7 / 15.0
   * - over the SRAM row
     - blocked
     - blocked
     - 20.3 / 20.5
     - 41.8 / 43.2
     - 19.7 / 19.6
     - 26.9 / 27.3
   * - north field
     - 10.9 / 10.3
     - 41.1 / 40.6
     - 7.3 / 7.0
     - 40.4 / 39.4
     - 5.5 / 4.9
     - 22.2 / 21.7
   * - south field
     - 12.0 / 12.6
     - 39.0 / 39.8
     - 8.9 / 9.3
     - 40.6 / 41.0
     - 7.2 / 7.3
     - 22.9 / 23.3
   * - die
     - 18.5 / 17.7
     - 31.7 / 31.3
     - 17.8 / 17.6
     - 37.3 / 37.4
     - 7.8 / 7.5
     - 19.6 / 19.3

The tree stage's last global route of top 56 reads within 0.7 points of its
route stage in every region (west column 41.7%, east column 30.9%). The
router's own summary of top 47's route put the tightest area at (217.7,
114.0) um, the west edge of the SRAM row, with 3.4% of the die above what
detailed routing can fill and most overflow on M5 (720 gcell edges). The
survey's worst bins lie on the same edge, with M6 at 84 to 94% and M5 at 59
to 75% of their free tracks. The slices leave only M7 over them, and the
router uses it: many of the nets sent round climb over a slice (63.7 um on
M7) when the west column's vertical tracks are taken.

.. image:: top_56_congestion.png
   :alt: usage of M2 to M7 on top 56's route stage, in 2.28 um bins: the west
         column and the SRAM row's west edge are the warmest, then the east
         column beside the last leaf bank

``top_47_congestion.png`` is the same map of release 1.2.

What fills the columns
----------------------

The west column carries, on its vertical layers, the north-south turns of
the fabric channels of slices 0 and 3, the walker's links to all four
slices' east pins, the fill broadcast, the status and fault lines, and the
directory's pin edge, whose hold buffers stand in the column. Its M6 takes
the crossing ports' handshake cells that stand at their slices' pins. The
east column is 3 um wide and holds the crossing ports' pin jogs and every
wire between the north and south register slices and their pins beside the
row.

Nets sent round
---------------

.. list-table:: Nets sent round on the route stage's global routes
   :header-rows: 1

   * - Run
     - Nets of 20 um or more
     - Listed
     - Excess (um)
     - Listed nets on the paths of the 2,000 latest endpoints
   * - top 47 (release 1.2)
     - 10,263
     - 1,331
     - 39,387
     - 284
   * - top 56, tree stage
     - 10,068
     - 1,042
     - 31,009
     - 219
   * - top 56, route stage
     - 10,103
     - 991
     - 27,981
     - 197
   * - L32 (release 1.2), global-route stage
     - 4,595
     - 57
     - 2,438
     - 34
   * - L38, tree stage
     - 4,583
     - 93
     - 3,995
     - 36

On top 47 the two endpoints that missed on the fresh route were
``u_status.fault_code[0]`` (-36.6 ps) and ``u_status.fault_addr[33]``
(-28.6 ps). Each had its largest detour on a two-pin net of 34 to 37 um that
global route ran 124 um, up the west column and over a slice on M7. Most of
the longest detours carried ``u_east2.u_r``'s read data from the south field
over the row and up the west column to slice 2 (for example 184.7 um
against 77.3 um for ``u_slice2/m_axi_rdata[132]``). On top 56 no listed net
lies on the path of the 50 latest endpoints of the route stage: those are
the west ports' short paths into the slices (+4.7 ps and up), and the
longest detours, the fill broadcast to slice 0 over the row and up the west
column (214.9 um against 95.0 um), have over 100 ps of slack.

The slice is far less crowded. Its M6 over the way SRAMs runs at 60% and its
north field at 50% on M4. Its longest detours dip into the SRAM channels and
back (``_09888_``, 27 um routed 160 um, feeds the way-write gates' enables).

Where the losses and the fit come from
--------------------------------------

The placement loss of release 1.2 (128.4 ps on top 45) was set by the enable
of ``u_east2.u_r``'s gate, whose 262 registers the placer spread round the
row: 211 south, 22 north and 29 beside it in the columns (top 47), with
209 ps of tree below the gate against the 115 ps that placement's model
gives a gate of more than 64 registers. Kept south of the row (release 1.3),
they span 62 um and the branch is 77 ps. The tree no longer balances to
that branch, so the top's registers are clocked earlier: their mean arrival
at SS is 387.4 ps on top 56's final extraction against 408.0 ps on top 47.

On top 56 the fit's largest differences are of two kinds. Global route runs
the fill broadcast and status lines round the row and up the west column
where detailed route finds a shorter way, so it reads 45 to 75 ps late
(``u_slice0/fill_status[7]``, ``u_slice3/fill_flip[12]``). The write data of
port 1 go straight down the east column on global routes, and detailed
route sends them longer, so global route reads up to 59 ps early
(``m1_axi_wdata``). Six of the 20 largest differences lie on paths with a
listed detour. The second kind is not a detour of the global route at all;
it follows the crowding of the 3 um east column at detailed route.

What was not done
-----------------

The columns keep their widths. Widening the east column would take the same
width from the west column, the most crowded region, since the die is at the
outline goal (88,931 against 89,000 um2) and at 52.2% starting utilization.
No layer range was set per net, since the flow's commands set the layers of
all signal nets at once. The tree stage of release 1.2 and the slice's route
stage of L32 after their repairs were not surveyed.
