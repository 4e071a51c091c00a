Hold buffers and repeaters of both levels
=========================================

Release 1.3 gives SIGNOFF PASS at both levels, and hold buffers are the
largest class of cells that the flow adds to it: 4,214 in each slice and
7,841 in the top. This record accounts for them by cause on release 1.3's
layouts, then gives the runs that acted on each cause, one at a time, and the
same account of release 1.4's layouts. Runs L39 to L48 and top 59 to 74 are in
the runs table. Slack and hold in the run tables below are the flow's own
readings at its final stage (setup at SS, hold at FF, on its extraction);
sign-off's readings of release 1.4 (layouts L48 and top 74) are in the
run record "Releases 1.0 to 1.5", section Release 1.4 and in ``runs/signoff.csv``.

How the account is made
-----------------------

``make hold-account`` reads both levels' final databases of a build:

- ``flow/lib/hold_account.tcl`` takes every cell that the layout tool's hold
  repair named ``hold<N>``, follows it forward through further hold buffers
  to the pins that it feeds and back to the pin that drives the first of
  them, and gives it a class from these ends, in this order: scan chain link
  (a flip-flop's QN, or a level input, into an SI pin), slice input pin (the
  top's paths into a slice, from its ports too), level input (a port or its
  port buffer drives it), SRAM input, flip-flop data input (fed from inside
  the level), output, other.
- It then takes every hold buffer out, estimates the wires as placement
  does, and reads the hold slack at FF of each pin that the buffers fed, on
  the clock tree as it stands, once with the functional constraints and once
  with the shift constraints. A pin that is not a path's end (a gate's input)
  is read on the worst path through it. This is the hold that the class
  needs without its buffers on the flow's own timing; it is not sign-off's
  reading, whose parasitics are those of the routed wires.
- It classes the setup repair buffers (``rebuffer<N>``) by the net that they
  repeat, followed through all the flow's repeaters: a channel between
  boundary pins (ports and slice pins at both ends), from a boundary pin to
  registers or logic, to a boundary pin, or inside the level.
- ``flow/lib/boundary_arrival.tcl`` reads the top's earliest arrival at FF at
  every slice input pin against the slice registers' mean clock arrival, with
  the top's hold buffers taken out.
- ``flow/lib/hold_record.py`` writes the tables below, and fails on a line
  that it cannot read and on an untimed pin (``make hold-account-bad``, in
  ``check-own-bad``).

The stage that adds each class is in the cell records ("Cells by class"):
on release 1.3 the slice's tree stage added 3,475 hold buffers and its final
stage 739, and the top's tree and route stages all of its 7,841.

.. include:: hold_account_1_3.rst

What the account of release 1.3 shows
-------------------------------------

- Chain links: 2,347 buffers in the slice and 1,454 in the top, where 12 of
  the slice's 2,268 buffered links and 41 of the top's 979 miss hold without
  them (median +10.0 and +15.4 ps). The functional and shift modes read the
  same, since the scan flip-flop's SI pin has a hold check of its own in
  both. The cause is the margins, not the chains' order (finding 2 of the
  review of release 1.3): each repair padded every end within its margin.
- Slice level inputs: 1,650 buffers, and 859 of the 1,028 pins behind them
  miss without them (median -6.2 ps, worst -27.0). These are real: the
  ``s_axi`` inputs reach the slice's registers at their mean clock arrival
  with one port buffer of delay. The ``fill`` and ``sd`` inputs (-20 to -27
  ps) come from the top across the die and reach the slice pins 20 ps and
  more after the slice's registers are clocked (last table), so the slice
  padded them for an arrival that never comes (finding 3).
- Top slice input pins: 2,559 buffers in front of 1,620 pins, none of which
  misses without them (worst +1.9 ps): the slice had padded its side, and the
  top's 15 and 10 ps margins padded it again.
- Top level inputs: 1,901 buffers, 320 of 508 pins short (the east ports'
  read data and responses into ``u_east*`` registers, worst -50.5 ps).
- Top flip-flop data inputs: 1,762 buffers, 100 of 882 pins short.
- Every buffer was a BUFx2 or BUFx4: the flow never used the kit's hold cells,
  although the hold-buffer list named them.
- Setup repair buffers: 2,772 in the slice (1,665 inside it) and 6,014 in the
  top, of which 26 repeat a channel between boundary pins alone and 2,918 run
  from a port or slice output into the top's registers and logic. The count
  by layer was not read (see the end).

Runs
----

Each run changes one thing against the row before it, or against the run
that its row names, on the same synthesized netlists. The slice runs start
from release 1.3's flow (L38); the top runs before top 63 take release 1.3's
slice views (L38).

.. list-table:: Slice runs
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
     - Standard cells
   * - L38
     - release 1.3: hold margins 5 ps (tree) and 10 ps (final)
     - 4,214
     - +7.6
     - +10.2
     - 35,464
   * - L39
     - final stage's hold margin -0.1 ps
     - 3,475
     - +7.8
     - +2.0
     - 34,725
   * - L40
     - tree's hold margin 0
     - 2,678
     - -6.2
     - +0.9
     - 33,935
   * - L41
     - tree's hold margin -0.1 ps
     - 2,061
     - +2.3
     - +2.0
     - 33,286
   * - L42
     - hold cells for hold repair
     - 1,408
     - -0.1
     - +2.0
     - 32,673
   * - L43
     - minimum input delays from the top's arrival
     - 2,109
     - +12.8
     - +2.0
     - 33,367
   * - L44
     - chains ordered by leaf, links through inverters not yet followed
     - 1,907
     - +2.4
     - +1.6
     - 33,056
   * - L45
     - chains ordered by leaf, whole (release 1.4's slice)
     - 940
     - +10.8
     - +2.0
     - 32,170
   * - L46
     - placement margin 6 ps
     - 797
     - +3.5
     - +4.0
     - 32,012
   * - L47
     - L45 with the hold aim and the last repair's second round (first
       recording run, 601d04f; failed hold in shift at sign-off)
     - 955
     - +4.5
     - +2.7
     - 32,185
   * - L48
     - shift constraints with the east inputs' minimum delays, reset at 0
       (release 1.4; sign-off +0.4 and +1.5 ps)
     - 949
     - +1.3
     - +2.3
     - 32,178

.. list-table:: Top runs
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
     - Own cells
   * - top 56
     - release 1.3: hold margins 15 ps (tree), 10 ps (route), -0.1 ps (ECO)
     - 7,841
     - +7.1
     - +3.8
     - 31,008
   * - top 59
     - tree and route hold margins -0.1 ps
     - 1,522
     - +2.7
     - -1.2
     - 24,554
   * - top 60
     - hold cells for hold repair
     - 784
     - +18.9
     - -15.1
     - 23,818
   * - top 61
     - chains by leaf and the ECO's hold after its slew repair, with release
       1.3's hold margins (the margins' edit was not yet in this build)
     - 3,786
     - -70.5
     - +4.1
     - 26,785
   * - top 62
     - top 60 with chains by leaf and the ECO's hold last
     - 648
     - +9.8
     - +0.7
     - 23,839
   * - top 63
     - top 62 on L45's views
     - 594
     - +7.7
     - +0.4
     - 23,824
   * - top 64
     - top 62 on L43's views
     - 542
     - +12.6
     - +1.1
     - 23,767
   * - top 66
     - top 63 with tree clusters up to 60 um
     - 608
     - +12.4
     - +0.7
     - 23,836
   * - top 68
     - top 66 on L38's views
     - 693
     - +5.5
     - +2.2
     - 23,729
   * - top 69
     - top 66 on L43's views
     - 562
     - +15.9
     - +0.3
     - 23,844
   * - top 70
     - top 66 with placement margin 122 ps and route margin 0 (release
       1.4's top)
     - 556
     - +11.6
     - +0.3
     - 23,788
   * - top 71
     - top 70 on L38's views
     - 595
     - +0.1
     - +1.9
     - 23,712
   * - top 72
     - top 70 on L43's views
     - 793
     - +6.8
     - -0.1
     - 24,054
   * - top 73
     - top 70 with the hold aim and the ECO's hold rounds, on L47's views
     - 663
     - +9.9
     - +1.1
     - 23,766
   * - top 74
     - top 73 on L48's views (release 1.4; sign-off +17.7 and +1.1 ps)
     - 547
     - +15.9
     - +1.2
     - 23,712

Runs top 65 and top 67 kept ``u_east2.u_w``'s registers to a region, in the
west quarter of the strip south of the SRAM row and in the south-east corner
with the east column up to its port's pins. Both were stopped at the tree
stage: setup read -66.5 ps after the route stage's repair on top 65, and
-428.7 ps after the tree on top 67, whose region took the room of port 3's
registers and buffers.

Hold margins
~~~~~~~~~~~~

The slice's tree repaired hold to 5 ps and its final stage to 10 ps. Run L39
took the final stage to -0.1 ps (739 fewer buffers), run L41 the tree (1,414
fewer), and run L40 shows that a margin of 0 still pads the ends that meet it
narrowly (617 more than at -0.1). The final stage then added 9 hold buffers
on run L41 for what the tree's ends had lost to routing. The top's tree and
route stages took -0.1 ps on run top 59 (6,319 fewer). Each stage's margin is
now set by the hold column of the margin table (run record "Stage margins of
both levels"): a stage whose next stage repairs hold again takes a margin
just under 0, since that repair mends what is lost in between at the ends
that miss, and the last repair takes 1 to 1.5 times its loss to sign-off, or
just under 0 where sign-off reads no less.

Hold cells
~~~~~~~~~~

The hold-buffer list names BUFx2 and HB1xp67 to HB4xp67 in RVT, and the flow
now frees the hold cells for hold repair alone (``repair_hold`` in
``flow/lib/setup.tcl``) and bars them again after it. At FF HB4xp67 gives
about 40 ps in 0.102 um2, HB3xp67 30 ps in 0.087 and HB2xp67 21 ps in 0.073,
against 15 ps in 0.073 um2 for BUFx2: the most delay per area among the kit's
buffers, and RVT leaks least. Run L42 took the slice from 2,061 to 1,408
buffers, run top 60 the top from 1,522 to 784. The repair chose HB1xp67 for
1,011 of L42's 1,408.

On run top 60 the top's ECO repaired hold to +0.2 ps, and its slew repair
then gave the drivers of nets into the slices sharper edges, which resized
hold cells to faster buffers: hold ended at -15.1 ps. The ECO now repairs
hold after the slew repair, in the stage and in each later slew round (run
top 62: +0.7 ps).

Chain order
~~~~~~~~~~~

A query of run L43's final database found 3,234 chain links within one clock
leaf, none buffered, and 5,179 between leaves, of which 1,148 were buffered.
The tree stage now orders each chain leaf by leaf before any repair (section
Scan of the slice's physical plan). On run L44 the order read each chain only
up to the first link that placement's setup repair had moved behind a pair
of inverters, so it ordered 2,949 of the slice's 8,499 links; run L45 follows
such links and orders all of them, leaving 533 links between leaves (5,210
before). The chain link buffers fell from 1,154 (L43) to the figures of the
release 1.4 account below. In the top's own chains 1,735 links ran between
leaves and 319 do after the order. The chains still read back whole from
their ports after the order, and the scan shift simulation of the recording
run passes through every chain.

Boundary
~~~~~~~~

The slice's minimum input delays for its east inputs now come from the top's
earliest arrival at the slice pins at FF less 10 ps (section Port budgets of
the slice's physical plan): 11 ps for ``m_axi``, 29 for ``walk``, 13 for
``fill`` and 9 for ``sd``. Run L43 took them, and 56 ps for ``rst_n``, into
the functional constraints alone. The first recording run of release 1.4
(run L47, on commit 601d04f) then failed the slice's sign-off on hold in
shift: the reset at -28.1 ps at FF and 233 more ends behind the east inputs,
whose shift constraints still had a minimum delay of 0, since the flow
repairs hold in the functional mode only. Read with the top's shift
constraints, the top's earliest arrivals at the east inputs are those of
func (run top 56) or later (run top 70), and the reset reaches the slices
untimed. The shift constraints now take the same minimum delays for the four
east groups, and the reset keeps 0 in both modes. The ``s_axi`` and
``scan_in`` inputs reach the slice before its registers' clock and keep 0:
the slice pads its side up to that point and the top pads what it alone sees
in front of the pin. Run L43 holds more hold buffers than L42 (2,109 against
1,408) because its tree stage's repair ran on another placement (the
placement repair reads the new budgets). The project's flat check, which times every boundary path
through both levels' netlists and parasitics at FF, passed in the recording
run.

Clock gate branch
~~~~~~~~~~~~~~~~~

``u_east2.u_w``'s 291 registers span 182 to 186 um south of and beside the
SRAM row, and the branch below its gate depends on how the tree splits that
span: 98.2 to 152.6 ps over runs top 62 to 64 at clusters of up to 40 um, and
99.6 to 150.9 ps over runs top 66 and 68 to 72 at 60 um (152.6 on run top
63, 150.9 on run top 68). On release 1.4's top (run top 74) it is 117.2 ps,
the largest branch below a port-fed gate. Regions for its registers failed on
setup (runs top 65 and 67). ``u_east3.u_r``'s registers split the same way
between the west column and the south-east corner: its branch took 92.1 to
127.0 ps over these runs and 141.6 ps on run top 73, and 111.3 ps on release
1.4.

Stage margins
~~~~~~~~~~~~~

The top's placement lost 106.3 to 121.6 ps to the tree's first global route
over three builds of the new flow at a margin of 70 ps (runs top 66, 68 and
69), and 122 ps is the least margin that holds all three within 1 to 1.5
times. At 122 ps the same three slice views gave losses of 53.1, 82.3 and
151.1 ps (runs top 70 to 72): the placement repair ends at +34 to +50 ps
whatever its margin, and the tree's first fresh global route reads -18.8 to
-105.4 ps. The route stage's next stage gained in each of six builds (8.1 to
29.1 ps), so its margin is 0. The slice's placement lost 4.6 ps on its one
placement of the new flow (runs L43 to L45) at a margin of 7, 0.1 ps over the
window; at 6 ps (run L46) it lost 4.8 ps and the global route then lost
0.2 ps against its margin of 0, so the margin stayed at 7. The readings of
the recording run are in the run record "Stage margins of both levels".

Release 1.4
-----------

.. include:: hold_account_1_4.rst

What the account of release 1.4 shows
-------------------------------------

- Hold buffers fell from 4,214 to 949 in each slice and from 7,841 to 547 in
  the top, most of them now hold cells (the repair still takes BUFx2 and
  BUFx4 for some level inputs and SRAM inputs).
- Chain links: 49 buffers in the slice and 13 in the top (2,347 and 1,454).
- The slice's level inputs are now the largest class (759 buffers): 1,604 of
  the 1,975 pins behind them miss hold without them, most behind ``s_axi``,
  whose data reach the slice with one port buffer of delay at the registers'
  mean clock arrival.
- The top pads no slice input pin (2,559 on release 1.3), and its own level
  inputs (298) and flip-flop data inputs (224) carry the rest.
- The top's earliest arrivals at the slice's east inputs moved down with
  release 1.4's top (its tree's clusters, its placement): +13.2 ps for
  ``m_axi``, +17.4 for ``fill``, +18.4 for ``sd`` and +36.2 for ``walk``,
  against minimum delays of 11, 13, 9 and 29 ps. The 10 ps margin held, with
  2.2 ps left for ``m_axi``; the flat check reads hold into the slices at
  +9.6 ps at FF. The margin has no room for a larger move of the top.
- By stage (cell records of the same build): the slice's tree stage adds
  945 hold buffers and its final stage 4; the top's tree stage adds 422, its
  route stage 4 and its ECO 121.
- Setup repair buffers: 2,720 in the slice and 5,966 in the top (2,772 and
  6,014).

Release 1.5
-----------

.. include:: hold_account_1_5.rst

What the account of release 1.5 shows
-------------------------------------

The slice is L48 again, so its tables are those of release 1.4. The top
(run top 76, with its estimates on the extraction rules) holds 749 hold
buffers against 547: 280 at level inputs, 270 at flip-flop data inputs, 179
in front of slice input pins and 12 on chain links. None of the 177 slice
pins behind those 179 buffers misses hold without them (the worst reads
+4.7 ps at FF), as on release 1.3, so the repairs of the tree and the route
stage put them there against estimated wires that the routed wires did not
confirm. The top's earliest arrival at the slice's ``m_axi`` inputs is
+13.6 ps, 2.6 ps above their minimum delay of 11 ps. Setup repair buffers:
6,190 in the top (5,966 on release 1.4).

Not done
--------

- Repeaters by layer: the account classes the setup repair buffers by net
  and does not read which layers the channels' wires take, so whether the
  count follows the layer was not shown, and no layer range was changed.
  The top's channels between boundary pins hold 26 setup repair buffers, far
  fewer than the 4,502 that release 1.1's query counted on paths between
  ports and slice pins, which counted every buffer on such a path.
- The slice's ``s_axi`` inputs keep a minimum delay of 0 (see Boundary).
