Spare cells for metal-only changes
==================================

Both levels carry spare cells from release 1.7 on, so that a fix after the
base layers are made can be done in metal alone. A metal-only change can cut
and add wires and vias on the routing layers. It cannot add, move, resize or
change the threshold voltage of a cell, and the fill cells are base layers
too, so every cell that such a fix needs must already stand in the layout.
The physical plans of the slice and of the top cite this section for their
spare cells.

Changes to serve
----------------

The mix of a spare group follows from the changes that a late fix of this
RTL is likely to need:

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Change
     - Where in this design
     - Cells it takes
   * - A term added to a valid or to a clock gate's enable
     - the slice's admission valids and the entry valids of the pending-miss
       table (specification, section Order classes and the pending-miss
       table); the walker's request valids; the enables of the clock gates
       on the control registers
     - a NAND2, NOR2, AND2 or OR2 in the valid's or the enable's net, or an
       AOI21 or OAI21 where the term joins a sum of products; an INV where
       the term's polarity is wrong
   * - A polarity inverted
     - a status bit, a ready, a fault code bit, a mask bit of the shootdown
     - an INV; two where a net must keep its polarity and be split
   * - A compare corrected
     - the ``{pid, vpn}`` tag match, the fill match, the shootdown's range,
       a parity or syndrome bit of the SEC-DED code
     - an XOR2 or XNOR2 per bit, with a NAND2 or NOR2 to join it
   * - A one-cycle delay
     - a ready or a valid that has to wait one cycle longer, as in the
       control port's B-channel ordering (review finding E-6)
     - the spare flip-flop and a NAND2 (below)
   * - A register bit's reset value
     - a control register bit that resets to the wrong value
     - an AND2 into an OR2 (0 to 1) or the reverse, with an INV for the
       reset's polarity
   * - A select in the control register file
     - the read-data select and the write-enable decode of the control port
       (interface specification, section Control registers)
     - an AO22 as a two-way select with an INV on its select, or an AOI21 or
       OAI21 for a select against a constant

Most registers of this design reset synchronously through their D logic,
since the kit's scan flip-flops have no asynchronous reset. The exceptions
are the enable registers of the control clock gate, which have no reset
(DR-5), and the two reset synchronizers, which take the reset as data; a
reset-value change does not apply to them.

A one-cycle delay takes the spare flip-flop. D comes from a NAND2 of the new
term and the domain's synchronized reset, so the register clears in reset
and its QN, the kit's only output, has the term's polarity. CLK goes to a
leaf net of the clock and clock gate that drive the register which the delay
aligns with; in the top's control region ``clk`` and ``ctl_clk`` leaves stand
side by side, and the wrong one would make a crossing. The taken flip-flop
stays off the scan chains, with SE and SI tied low: linking it into a chain
in metal would lengthen that chain and invert every later bit, so the
change's test coverage loses one register instead.

The group
---------

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Roles
     - Cell
     - Inputs
   * - ``tie0``
     - ``TIELOx1_ASAP7_75t_R``
     - holds 16 inputs low: ``flop``, ``inv0``, ``inv1``, ``nand0``,
       ``nand1``, ``nor0``, ``nor1``, ``xor0``
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - D, SI, SE and CLK low
   * - ``inv0`` to ``inv3``
     - ``INVx2_ASAP7_75t_R``
     -
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     -
   * - ``xor0``, ``xnor0``
     - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     -
   * - ``and0``, ``or0``
     - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     -
   * - ``aoi21``, ``oai21``, ``ao22``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``,
       ``AO22x1_ASAP7_75t_R``
     -
   * - ``tie1``
     - ``TIEHIx1_ASAP7_75t_R``
     - holds 18 inputs high: ``inv2``, ``inv3``, ``and0``, ``or0``,
       ``aoi21``, ``oai21``, ``ao22``, ``xnor0``

Every cell is one of the setup's kept cells (none is on the flow's dont-use
list, which bars the ``xp`` sizes) and RVT, which holds three quarters of each
level's cells and has the lowest leakage of the three. A metal-only change
cannot change a threshold voltage, so a path that needs LVT or SLVT speed
cannot take a spare. The eighteen cells stand as one abutting run of 132
sites (7.13 um) in one row, ``tie0`` at the west end beside the cells that it
holds and ``tie1`` at the east end beside its own.

Each group offers both constants, so a change that takes one input of a cell
ties the others to their non-controlling value from the group's other tie (1
for a NAND2 or AND2, 0 for a NOR2 or OR2). A tie net runs to 16 or 18 pins,
so a change destroys the wiring of every tie net that it takes a pin from and
routes it again, which is a metal-only step. Outputs have no net: nothing
reads them, and no wire has to be cut where a change takes an output.

The flip-flop's clock and scan pins are tied low and it is on no chain. A
clocked spare would add a sink and switching power for a register that holds
a constant, and a chained one would change the chain lengths that the scan
plan balances.

Cells are named ``spare_NN_ROLE``, and the tie nets ``spare_NN_low0`` and
``spare_NN_low1`` (a net may not share a cell's name, which the netlist
readers refuse), where ``NN`` counts a level's groups from 00. The cells and
their tie nets are dont_touch in the database, and a change script lifts that
on the cells and nets that it takes.

Count and placement
-------------------

``flow/lib/spares.tcl`` places the groups in the floorplan stage, after the
taps, the power grid and the scan swap and before global placement. It reads
the rows, the placed cells, the macros with their halo and every blockage
from the database. Each grid point of the level takes the nearest free run of
132 sites whose middle lies within 6 um of it (Manhattan), or no group. The
stage prints how many points stood over a macro or its halo and names every
other point that found no run (in the channels between the slices, for
example), so groups keep out of the macro halos, the SRAM pin channels (their
partial blockages count as obstacles) and the channels between the slices.
The cells are placed FIRM (FIXED in DEF), so the placer, the tree builder,
the legalizer and the repairs leave them where they are, and dont_touch keeps
every repair from sizing, removing or using them.

The grids are the level's ``level_spare_grids``: a base grid over the core
(the die, at the top) and a denser grid over each region where the named
changes lie. A box is cut into equal cells, as many across and up as the
pitch fits, with a point in the middle of each; a base point inside a denser
box is left to that box. The regions come from where release 1.5's layouts
placed the logic of the changes.

Each edge of a box is one side of a reference that the spare stage reads
from the database: the die, the core, the level's SRAMs taken together
(``macros``), its hardened blocks taken together (``blocks``, the slice
column) or one placed instance by name. An edge may step out from its
reference by the macro halo (2.0 um in the slice, 1.08 um at the top) and is
then moved east or north by an offset. A change of the floorplan therefore
moves the grids with the SRAMs, the slices and the core. The stage prints
every box with its references in its log. The offsets reproduce the boxes of
release 1.7, which were drawn in round figures, so the groups and the final
layouts are unchanged. The offsets of 0.002 and 0.004 um only round the core's
and the die's east edges. With the core's own east edge the slice's floorplan
DEF came out byte-identical, and with the die's own east edge the top's did
not.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 16 11 23

   * - Level
     - Grid
     - Edges: west, south, east, north (um)
     - Box (um)
     - Cell (um)
     - Logic served
   * - slice
     - base
     - core west; core south; core east + 0.002; core north
     - 0.54 to 200.18 by 0.54 to 63.18
     - 16.6 by 15.7
     - every register; the 8 points over the way SRAMs take no group
   * - slice
     - control
     - way SRAMs' east edge + halo + 0.272; core south; core east + 0.002;
       way SRAMs' north edge + halo + 0.024
     - 130.0 to 200.18 by 0.54 to 44.6
     - 14.0 by 11.0
     - ``u_control``, ``u_admission``, the pending-miss table ``u_pmt`` and
       ``u_fill``, east of the way SRAMs
   * - slice
     - pending
     - west edge of way 1 (``u_lookup.g_way[1].u_sram.u_ram``) + 2.062; way
       SRAMs' north edge + halo + 0.024; way SRAMs' east edge + halo +
       20.272; core north
     - 86.0 to 150.0 by 44.6 to 63.18
     - 12.8 by 9.3
     - the outstanding counters north of the SRAMs
   * - top
     - base
     - die west; die south; die east + 0.004; die north
     - 0.0 to 336.1 by 0.0 to 264.6
     - 48.0 by 44.1
     - every register; points over the slices and the SRAM row take no
       group
   * - top
     - control
     - slice column's east edge + 0.098; north edge of ``u_slice1`` - 1.16;
       directory's (``u_directory.u_ram``) east edge + halo + 3.438; die
       north
     - 206.0 to 242.0 by 196.0 to 264.6
     - 12.0 by 13.7
     - the control port (``u_control``, its write path too), ``u_status``,
       ``u_shootdown`` and ``u_event_hold`` north-west of the SRAM row
   * - top
     - walker
     - slice column's east edge + 0.098; SRAM row's south edge - halo +
       0.12; SRAM row's west edge + 0.848; north edge of ``u_slice1`` - 1.16
     - 206.0 to 218.0 by 48.0 to 196.0
     - 12.0 by 16.4
     - ``u_walk_arbiter`` and ``u_table_access`` in the west column
   * - top
     - south
     - slice column's east edge + 0.098; SRAM row's south edge - halo -
       17.88; die east + 0.004; SRAM row's south edge - halo + 0.12
     - 206.0 to 336.1 by 30.0 to 48.0
     - 16.3 by 18.0
     - ``u_walk_pipeline`` along the SRAM row's south edge

The spare check reads the boxes as numbers from its own plan
(``checks/spare_plan.json``), so a floorplan change that moves a box must
change that plan to the box that the stage prints.

A place in a grid's box lies at most half a cell across plus half a cell up
from the cell's point, and the group stands within 6 um of its point, so the
bound for the slice's control box is 7.0 + 5.5 + 6 = 18.5 um, and for the
top's control box 6.0 + 6.9 + 6 = 18.9 um. The groups stand much nearer their
points than 6 um where the rows are free, so the plan's distance is 15 um
for the control logic of both levels, which the closing builds meet with
margin (run record of the spare cells). A missing group, or a point that
found no run inside a dense box, shows as a distance over the limit and as a
region count under its least. ``checks/spare_cells.py`` holds every placed
and routed layout to these figures, from a register's centre to the centre
of the nearest group, each group holding every cell of the list:

.. list-table::
   :header-rows: 1
   :widths: 10 58 14 18

   * - Level
     - Registers (the control logic of the named changes)
     - At most
     - Added at SS
   * - slice
     - control: ``u_control``, ``u_admission``, ``u_read_outstanding``,
       ``u_write_outstanding``
     - 15 um
     - 20.8 ps
   * - slice
     - pending-miss: ``u_pmt``, ``u_fill``
     - 15 um
     - 20.8 ps
   * - top
     - control port, status and shootdown: ``u_control``, ``u_status``,
       ``u_shootdown``, ``u_event_hold``
     - 15 um
     - 20.8 ps
   * - top
     - walker: ``u_walk_arbiter``, ``u_walk_pipeline``, ``u_table_access``
     - 55 um
     - 81.7 ps

The added delay is what the check prints from the kit's SS Liberty and the
slice's M2 estimate (0.0297 kohm/um, 0.2008 fF/um): a spare NAND2x1 that
drives one NAND2x1 input 15 um away takes 19.7 ps more in the cell and 1.1 ps
in the wire than one beside that input. It leaves out the way back to the
logic, detours and vias, and the spare's own delay against the gate that it
replaces, so a change is timed at sign-off like any other; where its path is
short of slack, it takes an INV pair as a buffer near the load. The walker's
pipeline registers spread along the whole SRAM row. Nine of them stand in
the east column beside the last table SRAM, whose rows are about 3 um wide
and hold no group, 53 um from the nearest one on top 84; the others lie
within 20 um. The walker's limit is therefore 55 um.

Area and utilization
--------------------

Each group is 1.925 um2 (132 sites of 0.054 by 0.27 um). The plan's range for
the spare cells' share of a level's other standard-cell area is 1 to 3%,
which the check holds:

- slice: 54 groups, 103.9 um2, 1.9% of its placed cells, 0.8 points of
  utilization;
- top: 35 groups, 67.4 um2, 2.2% of its own placed cells.

The floorplan sizes the core from the synthesized area before the spare
cells go in, so the outline and the die area goals (12,800 and 89,000 um2)
stay as they were and the starting utilization of both levels is still 52%;
the spare cells then stand in the core like any placed cell.

What sign-off and the project's own checks see
----------------------------------------------

- Equivalence: sign-off's own (``equiv``) passed on the slice with the spare
  cells and no setting, and the project's own equivalence runs on the placed
  and final netlists as before. Spare outputs are open, so no compared point
  depends on them.
- Constraints: the flow's constraint check stops on unclocked register pins.
  It passes by exactly the clock pins of cells named ``spare_NN_flop``,
  prints their number, and stops on any other.
- Scan: the chain stitching, the floorplan check and the scan shift check
  count every scan flip-flop but the spares, so the chains are those of
  release 1.5. A flip-flop that a metal-only change takes keeps its name and
  stays off the chains. The scan shift check of a change on an earlier ECO's
  top also holds every chain to the length that the earlier top's own check
  found.
- Four-state reset: the check watches the level's control outputs, the
  control port's response codes (``ctl_axi_bresp``, ``ctl_axi_rresp``)
  among them, since a metal-only change can drive them from a spare
  flip-flop. Free spares reach no output, and the free spare flip-flops stay
  unknown, as they are never clocked.
- Power: the spare cells switch nothing, so they add only their leakage, which
  the run record gives beside the workload power.
- Hand-off views: the netlist and the GDS hold the spare cells, and the LEF
  and the timing views do not change for them. ``make views`` writes each
  level's spare-cell list (``LEVEL_spares.txt``: instance, cell, location,
  orientation, status, tie net, and the function of the metal-only change
  that took the cell, or ``free``).

After a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change records the cells that it takes in its patch stage
(``patch/taken_cells.txt``, a line per cell with its instance, function,
role and cell), and the ECO's own checks read that list. The spare check
holds the layout to it. Every listed cell must be the spare of its role and
in use, with an input on a net other than its group's ties or an output that
a pin reads. A spare cell in use that the list leaves out fails the check.

A group with a taken cell is partial. All its cells, the taken ones
included, must keep their place, status and abutting run, because a
metal-only change moves nothing. Its free cells are held to their ties as
before. Its tie nets may also hold the inputs that the change leaves tied,
such as the flip-flop's SE and SI, an AO22's A2, or an input that the change
ties to the other constant.

The plan's figures leave the taken cells out, not their groups. A partial
group still offers its free cells, so it counts in the level and region
counts and in the distances of the control registers, and the check prints
each of those figures without the partial groups beside it. The area share
counts the free cells, and the taken cells count with the level's other
cells. On the top of the metal-only change (build us 4), the control region
holds 13 groups, its least, of which 3 are partial (10 without them), and the
farthest control register lies 12.3 um from a group (24.7 um, at
``u_control.read_address[4]``, from a group whose every cell is free). A
second change in the control port would find fewer cells of the roles that
this one took; the run record of the change lists the free ones.

The hold check of the patch's ends takes the taken cells as the patch. Its
ends are the register data pins and output ports that their outputs reach,
directly or through buffers and inverters, in both modes.

Review
------

Findings on this plan are rows S-1 to S-10 in the design review table, each
with its fix and cover.
