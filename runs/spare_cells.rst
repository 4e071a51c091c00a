Spare cells: release 1.7
========================

Release 1.7 puts spare cells into both levels ("Spare cells for metal-only
changes"), closes both levels again and rebuilds the FAULT_COUNT ECO on the
new top. This record gives every build of the release, the readings that
changed the scripts, and the figures against release 1.5. Builds L54 to L57,
top 84 and eco 5 to eco 7 ran in the working tree; top 85 to top 88 and L58
ran in clones of it with their own build folders. Flow figures are the flow's
own readings on its extraction; sign-off figures name the run.

.. image:: spare_cells_slice.png
   :width: 100%
   :alt: The routed slice of build L57 with its 54 spare groups marked: a base grid over the core, denser east of the way SRAMs and north of them, none over the SRAMs or their pin channels

.. image:: spare_cells_top.png
   :width: 70%
   :alt: The routed top of build top 84 with its 35 spare groups marked: the control grid north-west of the SRAM row, the walker grid in the west column, a row along the SRAM row's south edge and a few base points; none over the slices or the SRAMs

Both pictures are drawn by ``make spare-pictures`` from the final DEF.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 16 14

   * - Build
     - Change
     - Setup, hold (ps)
     - RC fit
     - Reading
   * - L54
     - fourteen-cell groups on two TIELO cells; the flip-flops' clock pins
       left open
     - +1.4, +1.4 at global route
     - \-
     - stopped in detailed route: the spare check found 54 open clock pins
       on the placed slice
   * - L55
     - clock pins tied
     - +0.3, +2.0
     - 98.3%
     - sign-off's slack passed (36 of 36); structure, equivalence and
       parasitics could not read the netlist (below)
   * - L56
     - tie nets named ``spare_NN_lowK``, apart from their cells
     - as L55
     - as L55
     - sign-off's structure, equivalence and parasitics passed
   * - L57
     - eighteen-cell groups with a TIEHI, an XOR2, an XNOR2 and four INVs
       (review findings S-2 and S-3)
     - +10.3, +2.7; sign-off +18.5, +2.6
     - 98.2%
     - SIGNOFF PASS (29 checks), the closing slice
   * - L58
     - L57 with the placement margin of 80 ps, set from L57's loss
     - +7.2, +0.2
     - 99.2%
     - flow only
   * - top 84
     - release 1.5's top flow with 35 spare groups, on L57
     - +8.3, +0.4; sign-off +23.0, +0.2
     - 97.5%
     - every sign-off check passed but the record, which compares with
       release 1.5's figures; the closing top
   * - top 85
     - top 84 with every setup margin 4 ps higher
     - +6.4, +0.2
     - 92.8%
     - flow only
   * - top 86
     - top 84 with every setup margin 8 ps higher
     - +20.6, +1.5
     - 97.5%
     - flow only
   * - top 87
     - top 84 on L58 with the placement margin of 150 ps and the global
       route's of 8 ps, set from top 84's losses
     - -0.5, +1.1
     - 96.1%
     - flow only; misses setup
   * - top 88
     - top 84's flow on L58
     - -0.4, +0.1
     - 71.2%
     - flow only; misses setup and the fit
   * - eco 5
     - release 1.6's ECO stages on top 84
     - +8.4, -7.7 in the repair
     - \-
     - the final stage stopped on the spare flip-flops' clock arrivals
   * - eco 6
     - new flip-flops join a chain between flip-flops of their own clock;
       the clock arrivals pass the spare flip-flops by
     - +8.4, -0.2
     - \-
     - flow only
   * - eco 7
     - start nets into ends under 1 ps of hold freed for the hold repair
     - +8.4, +1.2
     - \-
     - the closing ECO

The top's final setup over its five builds of this release lies between
-0.5 and +20.6 ps in the flow, and its fit between 71.2 and 97.5%: two
builds of five miss setup (top 87 and top 88, both on L58) and two miss the
fit (top 85 and top 88). Release 1.5 saw four builds of nine end below 0 on
paths that the tree sets. Top 88, top 84's flow on L58's views, reads
71.2%, the lowest fit since the estimates follow the extraction rules.
Neither of top 84's neighbours with higher margins (top 85 and top 86)
improves on it in both.

Top 88's reports no longer exist. It was built in a clone whose build folder
has since been removed, and a search of the build machine for the fit's
report (``final/rc_fit.txt``), the two slack lists that it compares and the
routed top's extraction found them only for top 84, its identical rebuilds
and older builds. Only the make log of top 88's stages survives
(``/var/cache/kumasi/s11/margins/build_top88.log`` on the build machine), so
the endpoints and nets off the fit cannot be named and the cause stays open.
The log rules out the wire values: the resistance and capacitance per layer,
fitted on top 88's own routes and extraction, lie within 4% of top 84's on
every layer and on both routes' lengths. Two readings differ from top 84's.
On the same netlist, extraction lost 27.4 ps of setup against the
global-route estimate (WNS +0.2 to -27.2 ps, top 84 +14.7 to +7.5 ps) while
the mean difference stayed near zero (+1.2 ps, top 84 -3.9 ps), so the
endpoints spread both ways rather than shifting. On the routed wires, before
the ECO stage's repair, slices 0 and 1 took their clock 10.4 and 9.7 ps ahead
of the target, and the stage delayed both pins, whereas top 84's four pins
all came late. The log also shows that top 88 and top 87 ran with 6 threads,
where top 84 ran with 8 and top 85 and top 86 with 4 (their make logs
survive too), so top 88 differs from top 84 in its thread count as well as
in the slice's views.

Readings that changed the scripts
---------------------------------

The spare check on L54's placed slice failed at every group:

::

    FAIL: spare_00_flop/CLK is on None, not on its tie net spare_00_tie0

The flip-flop's clock pin is of the CLOCK kind, and the insertion tied only
SIGNAL pins. From L55 on it ties both.

L55's tie nets had the names of their tie cells, which sign-off's netlist
reader refuses, and its extraction then found no parasitics on them:

::

    error run: yosys exited with 1: ... ERROR: Cannot add cell `\spare_00_tie0' because a signal with the same name was already created
    fail SS: 108 of 33304 loaded nets have no or partial parasitics (unrouted or open?): spare_00_tie0, spare_00_tie1, ...

From L56 on the nets are ``spare_NN_low0`` and ``spare_NN_low1``.

Build eco 5 stitched a new ``clk`` flip-flop behind a ``ctl_clk`` one, and
the link missed hold at FF by 7.7 ps on a start net that the repair may not
touch:

::

    Startpoint: u_control.event_taken[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by ctl_clk)
    Endpoint: u_status.u_fault_count.value[12]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
            -7.7   slack (VIOLATED)

Release 1.6's layout had happened to offer a ``clk`` link nearest each
group. From eco 6 on each chain takes its new flip-flops of one clock after
a flip-flop of that clock whose successor is of that clock too. Build eco 6
then met hold at the patch's ends (+15.5 ps) but not at an input register
of the start, which top 84 had met by +0.5 ps at sign-off and the patch's
new sinks moved by 0.6 ps:

::

    Startpoint: m2_axi_rdata[152] (input port clocked by clk)
    Endpoint: u_east2.u_r.held_data[155]$_DFF_P_
            -0.2   slack (VIOLATED)

From eco 7 on, the route stage frees the start nets into data pins under
1 ps of hold for its hold repair, which took three nets and ten cells.

Figures
-------

Release 1.5's figures are those of its recording run (L48 and top 76); this
release's those of the builds L57, top 84 and eco 7, which the recording run
below rebuilt with identical final DEFs, with their sign-off runs and the
project's own checks on them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.5
     - Slice L57
     - Top 84
   * - setup at SS, hold at FF (sign-off)
     - slice +0.4, +1.5; top +14.2, +0.5
     - +18.5, +2.6
     - +23.0, +0.2
   * - RC fit (flow)
     - 98.8%, 97.8%
     - 98.2%
     - 97.5%
   * - hold buffers (at most 2,100 and 3,900)
     - 949, 749
     - 736
     - 639
   * - workload power (sign-off)
     - 37.27, 215.36 mW
     - 37.19 mW
     - 215.10 mW
   * - static IR drop, VDD and VSS (the slice's and the top's shares)
     - 0.89 + 1.17%, 0.71 + 1.86%
     - 0.64%, 0.58%
     - 1.25%, 1.86%
   * - clock-gate branch fed from a port (at most 140 ps at SS)
     - 100.2 ps (``u_east2.u_w``)
     -
     - 104.6 ps (``u_east3.u_r``)
   * - SLVT share
     - 8.3%, 3.7%
     - 9.0%
     - 3.2%
   * - cells placed, standard-cell area
     - 32,178 and 5,499.0 um2; 24,059 and 3,125.4 um2
     - 32,856, 5,593.6 um2
     - 24,652, 3,194.7 um2
   * - spare groups, area, share
     - none
     - 54, 103.9 um2, 1.95%
     - 35, 67.4 um2, 2.15%

The spare cells' leakage at TT, from the mean of each cell's state values
in the kit's Liberty, is about 2.2 nW a group: 0.12 uW in the slice and
0.08 uW in the top. Both levels' workload power lies below release 1.5's
without them.

The spare check on the final layouts (``make check-spares``):

::

    region control: 20 groups, at least 20
    region pending: 13 groups, at least 13
    reach control: 655 registers, the farthest u_write_outstanding.issued[14][5]$_DFF_P_ at 10.5 um, at most 15.0 um
    reach pending-miss: 811 registers, the farthest u_fill.held_vpn[10]$_DFF_P_ at 12.5 um, at most 15.0 um
    spare cells of mmu_slice: 5138 passed, 0 failed
    reach control port, status and shootdown: 486 registers, the farthest u_status.u_table_corrected.value[17]$_DFF_P_ at 12.3 um, at most 15.0 um
    reach walker: 1028 registers, the farthest u_walk_pipeline.leaf_raw[138]$_DFF_P_ at 53.0 um, at most 55.0 um
    spare cells of mmu_top: 3334 passed, 0 failed

Its bad case removes one group of the slice's control region, sets one cell
PLACED, unties one input and removes one cell (``make check-spares-bad``,
in CI):

::

    FAIL: spare_00_nand0 is PLACED, not FIXED
    FAIL: group 02 holds [...], the plan [...]
    FAIL: spare_01_nor1/B is on None, not on its tie net spare_01_low0
    FAIL: region control holds 19 groups, the plan's least is 20
    spare cells of a bad layout: failed as expected

Release 1.7
-----------

The recording run, ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
94a4182 with an empty build folder and 8 threads, took 56.2 minutes. Its
final DEFs are identical to those of L57, top 84 and eco 7 (SHA-256
ff63e964..., e8c1dddd... and bad7e527...):

::

    SIGNOFF PASS mmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    targets: 10 passed, 0 failed
    spare cells of mmu_slice: 5138 passed, 0 failed
    spare cells of mmu_top: 3334 passed, 0 failed
    STAGE MARGINS FAIL: 4 stages
    check-own: failed: check-margins
    SIGNOFF PASS mmu_top-fault_count: 30 passed; not applicable: antenna, rebuilt, faults, record
    hold at FF in func at 110 ends of the patch: the smallest 15.5 ps at u_status.fault_event_count[2]$_DFF_P_/SI, the median 53.2 ps
    check-own-eco-run: every check passed

The equivalence of both base levels' final netlists and of the ECO's with
the patched RTL passed. Flat timing of the top passed at both corners: setup
+20.6 ps into and +10.7 ps out of the slices at SS, hold +7.0 and +14.1 ps at
FF, and the slices' views within 0.6 ps of flat; on the ECO's top +20.0,
+9.8, +8.3 and +14.1 ps. Commit c1830f2, after 94a4182, sets the spare
group once for both levels and shares one proc between the ECO's two hold
scans; rebuilt in the working tree, the three final DEFs are byte-identical.

The comparison run, ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of the records commit dde9ec8, took 54.5 minutes. It rebuilt the same three
final DEFs and gave the same figures:

::

    SIGNOFF PASS mmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-own: failed: check-margins
    SIGNOFF PASS mmu_top-fault_count: 31 passed; not applicable: antenna, rebuilt, faults
    check-own-eco-run: every check passed

Each record check passed against ``runs/signoff.csv``, and the equivalence of
all three final netlists passed again. ``make ci`` on fresh clones of
94a4182 and dde9ec8, with an empty HOME and 6 cores beside a sign-off run,
passed 8 of 8 steps in 17.4 and 17.3 minutes.

Grid boxes by query
-------------------

After release 1.7 the spare stage derives every grid box from the die, the
core, the SRAMs and the slices, where the settings gave coordinates before
("Spare cells for metal-only changes", section Count and placement). Each
box comes out as before, and the stage prints it with its references:

::

    flow: spares: grid control x 206.000 to 242.000 um (blocks east 0.098 to u_directory.u_ram east halo 3.438), y 196.000 to 264.600 um (u_slice1 north -1.16 to die north)

Rebuilt with 8 threads from the floorplan stage on release 1.7's
synthesized netlists, the slice with its views (2.9 minutes) and the top (3.2
minutes), and then the FAULT_COUNT ECO (1.4 minutes), gave final DEFs
byte-identical to release 1.7's (SHA-256 ff63e964..., e8c1dddd... and bad7e527...). The spare check
passed on both final layouts and on the placed slice, and its bad case
failed as expected. Sign-off was not run on this rebuild.

Not run
-------

- No trial metal-only change was made on either level: the release after
  this one makes the first.
- Sign-off ran in full on L57 and top 84 only; the other builds were read in
  the flow.
