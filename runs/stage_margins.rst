Stage margins of both levels
============================

A stage that repairs setup aims at its own margin, and that margin is to be 1
to 1.5 times the slack lost before the next repair can act. The loss of such
a stage is its WNS at SS after its own repair less the WNS at SS that the
next stage with a repair reads before that repair. After the last repair the
next reading is sign-off's. A stage without a repair (the slice's global
route, the top's final stage) adds its loss to the stage before it. Where the
loss is 0 or less, the margin is 0.

Every reading is the ``setup_wns`` line of a stage's figures, the worst
setup slack at SS over every endpoint of the functional mode, with the SDC's
derates and uncertainty. At the top, paths into and out of the slices are
timed through the slices' views. Sign-off's reading is its setup slack in the
functional mode at SS, from the report of a run on the same final DEF.

.. list-table:: Readings of each loss
   :header-rows: 1

   * - Level
     - Stage and margin setting
     - After its repair
     - Next reading, before repair
   * - slice
     - placement, ``level_place_setup_margin``
     - ``place/place``
     - ``clock/clock_tree``
   * - slice
     - clock tree, ``level_clock_setup_margin``
     - ``clock/clock``
     - ``groute/groute``
   * - slice
     - global route, ``level_groute_setup_margin`` (from run L31)
     - ``groute/groute_repair``
     - ``final/route``
   * - slice
     - detailed route, ``level_route_setup_margin``
     - ``final/final``
     - sign-off
   * - top
     - placement, ``level_place_setup_margin``
     - ``place/place``
     - ``cts/cts_groute`` (the tree's repair reads global routes from run
       top 32; before, ``cts/cts_tree``)
   * - top
     - clock tree, ``level_clock_setup_margin``
     - ``cts/cts``
     - ``route/groute``
   * - top
     - global route, ``level_route_setup_margin``
     - ``route/groute_repair``
     - ``eco/route``
   * - top
     - ECO, ``level_eco_setup_margin``
     - ``eco/eco``
     - sign-off

``make check-margins`` (part of ``make check-own``) reads these reports from
the build, the margins from each level's ``setup.tcl`` and sign-off's report
of each level, and prints the tables below. It fails where a margin lies
outside its window, where a margin is not 0 although the next stage gains,
and where a report, a setting or a sign-off report of the same DEF is missing
or cannot be read. ``make check-margins-bad`` shows it failing on a generated
bad build.

Losses of the current layouts
-----------------------------

Release 1.2 (layouts L32 and top 45) set the margins from the losses of
runs L31 and top 35 with the extraction, the clock gates and the repairs of
the run record "Top 45: release 1.2". The check reads:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Margin (ps)
     - After, next reading (ps)
     - Loss (ps)
     - Verdict
   * - slice placement
     - 8
     - +27.8, +19.3
     - 8.5
     - 0.94 times, fails
   * - slice clock tree
     - 10
     - +16.0, -23.9
     - 39.9
     - 0.25 times, fails
   * - slice global route
     - 18
     - +2.2, +13.4
     - a gain of 11.2
     - fails, since the margin is not 0
   * - slice detailed route
     - 0
     - +13.4, +20.8 at sign-off
     - a gain of 7.4
     - passes
   * - top placement
     - 110
     - +32.6, -95.8
     - 128.4
     - 0.86 times, fails
   * - top clock tree
     - 16
     - +1.6, -36.6
     - 38.2
     - 0.42 times, fails
   * - top global route
     - 4
     - +4.2, +8.9
     - a gain of 4.7
     - fails, since the margin is not 0
   * - top ECO
     - 0
     - +8.4, +9.6 at sign-off
     - a gain of 1.2
     - passes

Both repairs after routing now end within 1.2 ps of sign-off or below it,
since the flow extracts as sign-off does and reads the port budgets on its
own parasitics; on release 1.1 sign-off read 0.9 ps (slice) and 17.7 ps
(top) less than the flow.

The top's placement repair ends well under its margin (+28 to +61 ps with
margins of 110 to 165 ps, runs top 36 to 43), and its loss to the tree's
global routes (91 to 179 ps over runs top 35 to 43) is what the tree's repair then mends. With every
top margin 10 ps higher (run top 43, against top 40 with the same slice and
settings):

.. list-table::
   :header-rows: 1

   * - Stage
     - Top 40: margin, loss
     - Top 43: margin, loss
   * - placement
     - 110, 128.4
     - 120, 142.6
   * - clock tree
     - 16, 38.2
     - 26, 26.6
   * - global route
     - 4, a gain of 4.7
     - 14, a gain of 7.3
   * - ECO, final setup
     - 0, +8.7
     - 10, -31.9

The 10 ps moved the placement's loss by +14.2 ps, the tree's by -11.6 ps,
and the final setup by -40.6 ps. The top's flow has not settled: the tree's
global routes, refreshed at the route stage, read 0.1 to 49.5 ps below the
tree's own over runs top 32 to 44, and the final slack of builds with equal
settings but for the margins spread over 50 ps. Three attempts at the
causes are recorded (placement repaired on global routes, runs top 33 and 34;
the tree repaired on global routes, from top 32; margins set from the losses,
top 36 and 41); the margins that miss stand in the open items with these
figures.

Release 1.1 (layouts L26 and top 28), with the runs top 20 to 27 that tried
other top margins, is in :doc:`top_28_release_1_1`. On release 1.1:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Margin (ps)
     - Loss (ps)
     - Window (ps)
   * - slice placement
     - 45
     - 35.8
     - 35.8 to 53.7
   * - slice clock tree
     - 8
     - 6.8
     - 6.8 to 10.2
   * - slice detailed route
     - 0
     - 0.9 (to sign-off)
     - 0.9 to 1.4 (fails)
   * - top placement
     - 70
     - 175.9
     - 175.9 to 263.9 (fails)
   * - top clock tree
     - 70
     - 103.6
     - 103.6 to 155.6 (fails)
   * - top global route
     - 0
     - gain of 18.8
     - 0
   * - top ECO
     - 0
     - 17.7 (to sign-off)
     - 17.7 to 26.6 (fails)

A margin changes the loss that follows it: the slice's placement loss fell
from 49.4 to 21.6 ps when its margin went from 0 to 50 ps (runs L10 and L11),
and at the top the losses moved by over 100 ps between builds whose margins
differed by 10 ps. ``make signoff`` stopped at the top's sign-off before the
own checks, so ``make check-margins`` was run alone on the same fresh clone of
401bef9; it gave the figures above and failed on four stages.
