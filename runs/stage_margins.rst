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

The figures are provisional, since both floorplans are being redrawn. They
come from the build folder ``build/h_margins`` at commit 54eb1b7: the slice's
layout L17 with its whole sign-off run on the same DEF, and the top's layout
top 11 taken through the ECO stage, with sign-off's slack check alone on its
final DEF.

::

    mmu_slice: setup WNS at SS (ps), and the loss from each repair to the first reading of the next, before its repair
          stage             before   after  margin    loss  ratio  window          loss to
    FAIL  placement          +19.9   +64.7      50   +29.5   1.69  29.5 to 44.2    clock tree
    FAIL  clock tree         +35.2   +19.3      30    -7.6      -  0               detailed route
          global route       +24.2   +24.2       -  no repair of its own
    FAIL  detailed route     +26.9   +26.8      10    -0.8      -  0               sign-off

    mmu_top: setup WNS at SS (ps), and the loss from each repair to the first reading of the next, before its repair
          stage             before   after  margin    loss  ratio  window          loss to
    PASS  placement         -103.1   +84.9      80   +72.6   1.10  72.6 to 108.9   clock tree
    FAIL  clock tree         +12.3   +23.4       6   +19.4   0.31  19.4 to 29.1    global route
    PASS  global route        +4.0    +3.9       0   -21.1      -  0               eco
    FAIL  eco                +25.1   +25.0       ?   +10.6      -  10.6 to 15.9    sign-off
          final              +25.0   +25.0       -  no repair of its own

The losses call for these margins:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Loss (ps)
     - Margin now (ps)
     - Window (ps)
   * - slice placement
     - 29.5
     - 50
     - 29.5 to 44.2
   * - slice clock tree
     - gain of 7.6
     - 30
     - 0
   * - slice detailed route
     - gain of 0.8
     - 10
     - 0
   * - top placement
     - 72.6
     - 80
     - 72.6 to 108.9
   * - top clock tree
     - 19.4
     - 6
     - 19.4 to 29.1
   * - top global route
     - gain of 21.1
     - 0
     - 0
   * - top ECO
     - 10.6
     - none set, 0 taken from the route stage
     - 10.6 to 15.9

The top loses 10.6 ps from the ECO stage to sign-off on the path from
``m1_axi_arready`` into ``u_slice1``. Sign-off counts its input budget from
the clock pin of one register at 398.2 ps, where the flow counts it from the
mean arrival of 394.4 ps, and its extraction gives the path about 7.6 ps
more. The flow reads +25.0 ps after the ECO stage, above any margin in the
window, so on this layout the margin would change nothing.

A margin changes the loss that follows it: the slice's placement loss fell
from 49.4 to 21.6 ps when its margin went from 0 to 50 ps (runs L10 and L11).
The margins are therefore set on the closing layouts and measured again
there. With the slice's tree margin at 0 the tree's setup repair aims at
0 ps, and the hold repair behind it can take setup below that (with a margin
of 30 ps it ended at +0.6 ps in run L16). The routed stages gained slack in
runs L16 and L17, and the repair on extracted wires can recover such ends.
