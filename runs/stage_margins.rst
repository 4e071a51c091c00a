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
     - ``final/route`` (global route repairs nothing)
   * - slice
     - detailed route, ``level_route_setup_margin``
     - ``final/final``
     - sign-off
   * - top
     - placement, ``level_place_setup_margin``
     - ``place/place``
     - ``cts/cts_tree``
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

The section that stood here gave the losses of runs L17 and top 11, from
which the first margins were set. The margins of release 1.1 and the losses
of its layouts (L26 and top 28), with the runs top 20 to 27 that tried other
top margins, are in :doc:`top_28_release_1_1`. On release 1.1:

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
