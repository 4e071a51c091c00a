Metal-only change: SLVERR at unmapped control offsets
=====================================================

Release 1.8 makes the first metal-only change, on the top as last changed:
the FAULT_COUNT top of release 1.7 (build eco 7, "Functional ECO: the
FAULT_COUNT register"). It is a second ECO with its own sign-off,
``signoff/mmu_top_unmapped_slverr.toml`` (named ``mmu_top-unmapped_slverr``).
The slice, the base top and the FAULT_COUNT top stay as they are, and their
final DEFs stay those of release 1.7.

The change takes spare cells that stand in the FAULT_COUNT top since its
floorplan ("Spare cells for metal-only changes") and connects them with new
wires and vias. It adds, removes, resizes and moves no cell and keeps every
fill cell, so the base layers of the FAULT_COUNT top stay as they are.

The patches in ``eco/unmapped_slverr`` apply after the FAULT_COUNT series:
``make eco-source ECO=unmapped_slverr`` copies ``rtl/``, ``doc/`` and ``tb/``
to ``build/eco/unmapped_slverr/src`` and applies both series in order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Content
   * - ``rtl.patch``
     - ``write_okay`` and ``read_okay`` in ``mmu_top_control``, the decode
       of unmapped offsets, and ``ID`` 0x4B4D0002.
   * - ``interface.patch``
     - The responses of the control port, in the interface specification.
   * - ``bench.patch``
     - The testbench's ``unmapped_slverr`` test, and ``ID`` and the response
       codes in the bench's model of the control port.

``make eco ECO=unmapped_slverr`` runs the scripted stages on the FAULT_COUNT
top's routed database: ``flow/eco/metal_patch.tcl`` takes the spare cells
and connects their pins, ``flow/eco/metal_route.tcl`` routes the changed
nets, and ``flow/eco/final.tcl`` writes the final database, DEF, netlist and
parasitics. ``flow/eco/unmapped_slverr.tcl`` holds the change itself.

Specification change
--------------------

Firmware needs a wrong register offset to trap, and software needs to tell
the metal revision from the FAULT_COUNT top. On the control port:

- A read or a write at an offset that holds no register of the FAULT_COUNT
  top's map answers SLVERR. A read returns 0, and a write changes nothing.
  The unmapped offsets are the words at 0x04C (bytes 0x04C to 0x04F) and
  from 0x05C on (bytes 0x05C to 0xFFF).
- Every register keeps OKAY. This includes writes to read-only registers,
  which stay ignored.
- ``ID`` reads 0x4B4D0002.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Top
     - ``ID``
     - Control port
   * - base top (releases 1.0 to 1.5, and 1.7's ``mmu_top``)
     - 0x4B4D0001
     - OKAY at every offset; 0x03C reads 0
   * - FAULT_COUNT top (releases 1.6 and 1.7)
     - 0x4B4D0001
     - OKAY at every offset; 0x03C reads ``FAULT_COUNT``
   * - metal revision (release 1.8)
     - 0x4B4D0002
     - SLVERR at unmapped offsets, OKAY at every register

``ID`` tells the metal revision from both earlier tops; it does not tell the
base top from the FAULT_COUNT top, which kept the base's value. Firmware
that reads a range of offsets, a register dump over 0x000 to 0x0FC for
example, now sees SLVERR at the unmapped words of the metal revision.

The decode compares all ten word-address bits of the 12-bit control address
(bits 11 to 2; bits 1 to 0 are ignored as before), so no offset aliases a
register and no alias has to be mapped out. Reads of unmapped offsets already
returned 0 and writes to them already changed nothing: only the response
code and ``ID`` change.

The response of a write is decided when the write is made, from its own
offset. A write held behind a waiting B is made only after that B is
accepted, so the earlier B keeps its own response and the held write's B
carries its own. A read and a write made at one edge answer each by its own
offset. An access in the first cycle after a control reset ends is taken as
any other. The interface specification's section Top-level ports gives these
rules as the interface patch words them.

The RTL change
--------------

``mmu_top_control`` gets two registers, each low when the last access on
its channel was unmapped:

- ``write_okay``, on ``ctl_clk``, set in reset and loaded with the write's
  outcome at the edge where the write is made;
- ``read_okay``, on the read data's gated clock, loaded with the read's
  outcome where ``ctl_axi_rdata`` is loaded, and set in reset as
  ``ctl_axi_rdata`` clears.

``ctl_axi_bresp`` and ``ctl_axi_rresp`` are SLVERR (2'b10) where the
register is low and OKAY otherwise, so their bit 0 stays 0. The read data's
clock gate ``u_read_gate`` opens where a read is made or the control reset
is active (its enable is ``~rst_n | read_fire``), so ``read_okay``, like
``ctl_axi_rdata``, keeps the response of a read while its R waits and a
later read's address is taken.

The gate-level change
---------------------

Nets of the FAULT_COUNT top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change reads these nets of the FAULT_COUNT top's final netlist. Each is
found by name and checked against a pin that it must be on, or found on a
register's pin. The stage stops where a check fails.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Key
     - Net
     - What it is, and how the stage finds it
   * - ``rst_n``
     - ``_06277_``
     - The control domain's synchronized reset, high out of reset: the
       second input (B) of ``_13712_``, the AND2 that drives
       ``ctl_axi_awready``.
   * - ``rst``
     - ``net11134``
     - Its complement: pin B of ``_13704_``, the NOR2 that drives
       ``ctl_axi_bvalid``.
   * - ``write_fire``
     - ``net4412``
     - ``aw_held & w_held & ~b_pending``, the edge at which a write is made:
       pin A2 of ``_19262_``, the AO32 into ``b_pending``.
   * - ``ra_n0`` to ``ra_n9``
     - ``_04036_`` to ``_04045_``
     - QN of ``u_control.read_address[0..9]``, the inverted word-address
       bits of the held read.
   * - ``wa_n0`` to ``wa_n9``
     - ``_04046_`` to ``_04055_``
     - QN of ``u_control.write_address[0..9]``.
   * - ``d0``, ``d1``
     - ``eco_net_292``, ``eco_net_324``
     - D of ``u_control.ctl_axi_rdata[0]`` and ``[1]``, the read data's next
       value with the reset term.
   * - ``read_leaf``
     - a leaf of ``u_read_gate``'s tree
     - The leaf nets of the tree that clocks ``ctl_axi_rdata[0]``; see
       Clock leaves.
   * - ``write_leaf``
     - a leaf of ``ctl_clk``'s tree
     - The leaf nets of the tree that clocks ``b_pending``.

The read-address and write-address registers take their port bits through
buffers only (the stage's survey of the FAULT_COUNT top), so QN is the
inverted bit. The stage checks each named net against one pin; equivalence
of the final netlist with the patched RTL then proves each tapped net's
function and polarity, since a wrong tap changes the next state of a taken
flip-flop or of ``ctl_axi_rdata``. ``aw_held``, ``w_held``, ``b_pending`` and the reset
synchronizer were read through the gates that drive ``ctl_axi_awready`` and
``ctl_axi_bvalid``, which the interface specification defines, to take each
net's polarity.

Functions and spare groups
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three functions take one group each: the nearest group to the middle of the
start cells that the function reads and drives, among the groups whose cells
are all still spares. The stage finds the groups by query in that order.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Function
     - Group
     - Logic, by spare role
   * - read
     - 16
     - The read decode from ``ra_n``: ``oai21`` = a3 | a1 a0,
       ``inv0`` = a4, ``and0`` = a4 (a3 | a1 a0), ``nand0`` = a9 | a8,
       ``nand1`` = a7 | a6, ``nor0`` = no bit of 9 to 6 set, ``aoi21`` with
       B on the group's low tie = a9 | .. | a5, ``nor1`` = mapped. ``or0`` =
       ``rst`` | mapped into D of ``flop``. QN drives ``ctl_axi_rresp[1]``.
   * - write
     - 15
     - The same decode from ``wa_n``. ``inv1`` = the stored value,
       ``inv2`` = no write, ``ao22`` = write_fire ? mapped : stored,
       ``or0`` = ``rst`` | that, into D of ``flop``. QN drives
       ``ctl_axi_bresp[1]``.
   * - identifier
     - 17
     - ``nand0``, ``nand1``, ``nor0`` and ``and0`` = bits 4 to 0 of the read
       address all 0; ``inv0`` = bits 9 to 5 all 0 (from the read decode's
       ``aoi21``); ``aoi21`` with B low = not ``ID``; ``inv1`` = ``ID``;
       ``inv2`` and ``nor1`` clear bit 0 of the read data at ``ID``
       (``d0`` and not ``ID``); ``ao22`` sets bit 1 there (``d1`` | ``ID``
       and ``rst_n``, with A2 left on the group's high tie).
       ``ctl_axi_rdata[0]`` and ``[1]`` take D from them.

The mapped words are 0x000 to 0x012 and 0x014 to 0x016 (offsets 0x000 to
0x058 without 0x04C), so a word address a9..a0 is unmapped where any of
a9 to a5 is set, or where a4 is set with a3 or with a1 and a0. Each flop
stores the complement of its register's value, ``rst | mapped``, which is 1 in
reset; its QN, the kit's only output, gives SLVERR's bit 1. The spare plan's
NAND2 of the term and the reset is this OR2 of their complements, since the
group's NAND2s serve the decode.

The ``ID`` term needs no new flip-flop: the read data's registers keep their
gated clock and reset, and ``ID`` is decoded from the same held read address.

The FAULT_COUNT top drives ``ctl_axi_bresp[1:0]`` and ``ctl_axi_rresp[1:0]``
through four port buffers from one TIELO (``_19378_``). The stage finds the
buffer of each bit-1 port as the cell that drives that port (``_19384_`` for
``ctl_axi_bresp[1]``, ``_19386_`` for ``ctl_axi_rresp[1]``) and moves its
input to the QN net of the write or the read flop; the tie keeps bit 0 of
both.

Scan: the taken flip-flops stay off the chains with SE and SI tied low, as
the spare plan keeps them, and they are not initialized by a chain. Test
coverage therefore loses both flops and the decode cones that reach only
them: the thirteen cells of group 15, and ``oai21``, ``inv0``, ``and0``,
``nor1``, ``or0`` and the flop of group 16. Group 16's ``nand0``, ``nand1``,
``nor0`` and ``aoi21`` and all of group 17 are observed through
``ctl_axi_rdata``. In shift mode both flops are clocked, so
``ctl_axi_bresp[1]`` and ``ctl_axi_rresp[1]`` change during shift and carry
values that no pattern sets: the tester must mask both outputs.

Clock leaves
~~~~~~~~~~~~

Each taken flip-flop takes a leaf net of the clock and clock gate that drive
the register which it aligns with: the read flop a leaf of ``u_read_gate``
(the read data's gated clock), the write flop a leaf of ``ctl_clk``. Among
those leaves the stage takes the one whose driver is nearest the flop and
whose sinks met hold at FF by 10 ps or more in the FAULT_COUNT top. A new sink
and its wire load the leaf and move its clock later at every sink. The first
patch of this change put the write flop on ``b_pending``'s own leaf
(``clknet_leaf_19__06232_``); on the global-route estimate that leaf's clock
moved 2.5 ps later and the port-fed ``w_held`` missed hold by 3.2 ps at FF
(from ``ctl_axi_wvalid``). Its sinks had met hold by 2.3 ps in the FAULT_COUNT top.
Of that 5.5 ps loss, 2.5 ps was the clock's move and about 3 ps the global
route's estimate against the extraction of the start; the 10 ps margin is
that sum with as much again for the extraction of the change. The rule reads
hold in the functional mode; sign-off times every end of the top, the sinks
of both loaded leaves included, in both modes. The leaves' slew before and
after the change was not reported.

Tie pins
~~~~~~~~

Every input that a function names leaves its group's tie net; the others
stay tied. In groups 15 and 16 the flop's SE and SI stay on the low tie, as
the spare plan keeps taken flip-flops off the scan chains. In group 17 the
``ao22``'s A2 stays on the high tie. The ``aoi21`` of each group moves its B
from the high tie to the low one. The untaken cells of the three groups
(``xor0``, ``xnor0``, ``inv3`` and the rest) stay spares on their ties. The
tie nets are routed again whole, as every tie net that loses or gains a pin
is, and stay dont_touch.

Timing
------

The change's ends and clocks on the routed and extracted layout of build
us 4 (the same figures as us 2), from ``flow/eco/metal_report.tcl`` (``make eco-change-timing
ECO=unmapped_slverr``, which writes ``final/change_timing.txt`` and the full
paths in ``final/change_paths.rpt``). ``ctl_clk`` has a period of 1,876 ps;
the control port's inputs and outputs have 940 ps of the period outside
(minimum 0) at the clock's mean arrival, as the constraints give them. Every
new path starts at a register, so the input budget reaches none of them.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - End
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Latest and earliest start
   * - ``spare_16_flop`` D (read)
     - +1,505.1
     - +76.1
     - ``read_address[1]``, ``read_address[5]``
   * - ``ctl_axi_rresp[1]``
     - +756.1
     - +40.7
     - ``spare_16_flop``
   * - ``spare_15_flop`` D (write)
     - +1,470.5
     - +66.2
     - ``w_held``, ``spare_15_flop``
   * - ``ctl_axi_bresp[1]``
     - +735.3
     - +51.0
     - ``spare_15_flop``
   * - ``ctl_axi_rdata[0]`` D
     - +228.0
     - +90.0
     - ``u_status.fault_valid``, ``read_address[5]``
   * - ``ctl_axi_rdata[1]`` D
     - +205.9
     - +98.2
     - ``u_status.fault_valid``, ``u_status.fault_addr[33]``

Clock arrival at the taken flip-flops: ``spare_16_flop`` on
``clknet_leaf_1__06255_`` at 379.9 ps (SS, late) and 203.8 ps (FF, early),
``spare_15_flop`` on ``clknet_leaf_18__06232_`` at 385.2 and 208.3 ps. The
new sinks moved the clock of 7 registers of the FAULT_COUNT top by more than
1 ps, the most at ``u_control_reset_sync.stage[1]`` (4.30 ps at SS, 2.00 ps
at FF), which shares the write flop's leaf and met hold by 21.9 ps before.

Wires: the 66 nets whose pins change hold 845 um of wire after the change.
The new nets of the functions are 0.2 to 13.6 um long, from a group's cell
to the next; the longest are the read data's new D nets (21.6 and 24.1 um,
from group 17 to ``ctl_axi_rdata[0]`` and ``[1]``). The tapped address nets
run 8 to 42 um, since each now reaches a group as well as its old loads.

No end is short of hold, so no spare inverter pair or gate is spent on hold.
The port-fed registers of the control port, whose leaf the first patch
loaded, are the nearest to a shortfall; see Clock leaves.

Sign-off's timing of the whole top equals the FAULT_COUNT top's: setup
+22.3 ps and hold +1.9 ps, on the same paths as before, away from the change
(the whole sign-off run on build us 4; run us_try1 on build us 2,
timing and ``frozen`` only, read the same).

Goals
-----

Set before the first run, in the configuration's ``[[goal]]`` table:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - At most
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_resized``,
       ``cells_moved``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - 100
     - the 66 nets whose pins change (the patch stage's count), and half as
       many again for neighbours that the router moves

The ``[frozen]`` table starts from the FAULT_COUNT top's final DEF and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``.

Base layers and masks
---------------------

The base layers are every layer of the cells themselves: each standard
cell, tap and fill cell, the slices and the SRAM macros, with everything
drawn inside them, their M1 pins and rails included. ``[frozen]`` keeps them
as the same cells in the same places against the FAULT_COUNT top's DEF.
``flow/eco/gds_layers.py`` reads both GDS files and fails where any cell
placement or any cell's own layout differs (seen failing on the base top's
GDS against the FAULT_COUNT top's, whose cells differ: ``make
check-mask-layers-bad``). The change's own shapes are the top's routing: M1
pin access and wires on M2 to M7 with the vias V1 to V6 between them, as for
any net of the top. Every layer among those may differ; the mask list is
what ``make eco-mask-layers`` reads, one line a layer, and the integration
notes give it.

The kit's technology files hold no antenna rules, so sign-off's antenna
check has nothing to judge (N/A) and no repair of antennas runs in the
change's stages; a diode could not be added in metal alone.

After the change the three groups keep only these spare cells: group 15
``inv3``, ``xor0`` and ``xnor0``; group 16 ``inv1`` to ``inv3``, ``xor0``,
``xnor0`` and ``ao22``; group 17 ``flop``, ``inv3``, ``xor0``, ``xnor0``,
``or0`` and ``oai21``. No NAND2, NOR2 or AND2 is left in them. The spare
check counts a partial group in the region and distance figures, which it
prints without the partial groups too: the control region holds 10 full
groups against its least of 13, and the farthest control register
(``u_control.read_address[4]``) lies 24.7 um from a full group, against the
plan's 15 um. A second change at the control port would take its NAND2,
NOR2 and AND2 from groups 12 to 14, one grid row (13.8 um) south, the nearest full groups.

Tests and checks
----------------

- ``+test=unmapped_slverr``: SLVERR with read data 0 at 0x04C, above 0x058
  and at offsets whose low bits hit a register (no register changed by such
  a write); OKAY at every mapped offset, read-only writes included; ``ID``
  0x4B4D0002; a write to a mapped and to an unmapped offset, each held behind
  a waiting B (review finding E-6); an unmapped read and a write made at one
  edge; an access in the first cycle after a control reset ends. It fails on
  the FAULT_COUNT copy (``make eco-tb-bad ECO=unmapped_slverr``).
- The whole bench, with its workload figures, on the patched copy.
- Sign-off of ``mmu_top-unmapped_slverr``, with equivalence against the
  patched RTL, ``[frozen]`` and the goals.
- The ECO's own checks (``make check-own-eco ECO=unmapped_slverr``): scan
  shift with every chain as long as before and the taken flip-flops off the
  chains, a four-state reset in which ``ctl_axi_bresp`` and
  ``ctl_axi_rresp`` are known, flat timing, the targets, hold at every end
  of the change in both modes, and the spare check with the taken cells.
- The mask layers that differ from the FAULT_COUNT top's GDS, read from both
  GDS files (``make eco-mask-layers ECO=unmapped_slverr``).

Review
------

Findings on this plan are rows M-1 onward in the design review table, each
with its fix or reason and the test or run that covers it.
