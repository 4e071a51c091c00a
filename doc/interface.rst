Interface
=========

The Kumasi MMU is seen by its clusters through four AXI4 slave ports, by the
memory fabric through four AXI4 master ports, and by software through one
AXI4-Lite control port. This document gives every port and register of
``mmu_top`` and of the hardened slice ``mmu_slice``, and the outcome wherever
two requests can meet on one address or resource. It is written to be
verified from. The reasons behind the choices are in the specification.

Conventions
-----------

A transfer takes place on a rising edge of its clock at which valid and ready
are both high. Cycle counts are counted in edges of ``clk``. A page is 2 MiB,
``vpn = va[33:21]`` and the physical address is ``{pfn[12:0], va[20:0]}``.
"Same ID" means the same value of ``arid`` (reads) or ``awid`` (writes) on one
slave port. Reads and writes are separate directions and are never ordered
against each other.

Top-level ports
---------------

Each cluster slave port ``sN_axi_`` (N = 0 to 3) is served by slice N, and its
translated traffic leaves on fabric master port ``mN_axi_``.

.. list-table:: Clock, reset, scan and divider inputs
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1,066 MHz (938 ps) in ``func``, 100 MHz in ``shift``.
   * - ``clk_div_phase``
     - in
     - 1
     - High in the ``clk`` cycle that ends with a rising edge of the SoC's
       AXI4-Lite clock. Toggles every cycle while the SoC divider runs.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to the MMU. Minimum 8 cycles of
       ``clk``. Resets the core and the control domain.
   * - ``rst_ctl_n``
     - in
     - 1
     - Control reset, active low, asynchronous. Minimum 4 cycles of the
       AXI4-Lite clock (8 cycles of ``clk``). Resets the control domain only.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held 0 in ``func``.
   * - ``test_mode``
     - in
     - 1
     - Test mode: opens every clock gate and bypasses both reset
       synchronizers. Held 0 in ``func``.
   * - ``scan_in[19:0]``
     - in
     - 20
     - Scan chain inputs. Chains 0 to 15 run through slices 0 to 3 (four
       each, slice N owns chains 4N to 4N+3), chains 16 to 19 through the top.
   * - ``scan_out[19:0]``
     - out
     - 20
     - Scan chain outputs. Chains invert. 0 in ``func`` until the chains are
       stitched.

.. list-table:: AXI4 slave port ``sN_axi_`` (cluster side, west edge)
   :header-rows: 1
   :widths: 28 8 64

   * - Signals
     - Dir
     - Notes
   * - ``awid[3:0] awaddr[33:0] awlen[7:0] awsize[2:0] awburst[1:0]``
       ``awuser[5:0] awvalid``
     - in
     - ``awaddr`` is the sandbox virtual address, ``awuser`` the program ID.
   * - ``awready``
     - out
     -
   * - ``wdata[255:0] wstrb[31:0] wlast wvalid``
     - in
     - W beats may arrive before their AW.
   * - ``wready``
     - out
     -
   * - ``bid[3:0] bresp[1:0] bvalid``
     - out
     -
   * - ``bready``
     - in
     -
   * - ``arid[3:0] araddr[33:0] arlen[7:0] arsize[2:0] arburst[1:0]``
       ``aruser[5:0] arvalid``
     - in
     - ``araddr`` is the sandbox virtual address, ``aruser`` the program ID.
   * - ``arready``
     - out
     -
   * - ``rid[3:0] rdata[255:0] rresp[1:0] rlast rvalid``
     - out
     -
   * - ``rready``
     - in
     -

The fabric master port ``mN_axi_`` has the same signals with the directions
reversed and without ``awuser`` and ``aruser``. Its ``awaddr`` and ``araddr``
carry the physical address. ID, length, size and burst type pass through
unchanged, and W beats pass through with their data, strobes and ``wlast``
unchanged. R and B pass back with ID, data, response and ``rlast`` unchanged.

.. list-table:: AXI4-Lite control port (``ctl_clk``, north edge)
   :header-rows: 1
   :widths: 40 8 52

   * - Signals
     - Dir
     - Notes
   * - ``ctl_axi_awaddr[11:0] ctl_axi_awvalid``
     - in
     - Byte address. Bits 1 to 0 are ignored.
   * - ``ctl_axi_awready``
     - out
     -
   * - ``ctl_axi_wdata[31:0] ctl_axi_wstrb[3:0] ctl_axi_wvalid``
     - in
     - A write with ``wstrb`` other than ``4'hf`` writes only the enabled
       bytes of a read-write register. Command and clear registers act on any
       nonzero strobe.
   * - ``ctl_axi_wready``
     - out
     -
   * - ``ctl_axi_bresp[1:0] ctl_axi_bvalid``
     - out
     - Always OKAY.
   * - ``ctl_axi_bready``
     - in
     -
   * - ``ctl_axi_araddr[11:0] ctl_axi_arvalid``
     - in
     -
   * - ``ctl_axi_arready``
     - out
     -
   * - ``ctl_axi_rdata[31:0] ctl_axi_rresp[1:0] ctl_axi_rvalid``
     - out
     - Always OKAY. Unused addresses and bits read 0.
   * - ``ctl_axi_rready``
     - in
     -
   * - ``ctl_irq``
     - out
     - Level, high while any enabled interrupt status bit is set. Driven from
       a ``ctl_clk`` register.

The control port takes one write and one read at a time. A write is made
at the ``ctl_clk`` edge after both its address and its data have been taken,
in either order, and no B is waiting, and its B rises at that edge, so two
writes are made at least two ``ctl_clk`` cycles apart. Address and data that
are taken while a B waits are made only after that B is accepted. A read is
made at the edge after its address is taken and no R is waiting, and its R
rises at that edge. ``ctl_irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one
``ctl_clk`` cycle later. A read and a write made at the same edge meet in a
fixed order: the read returns the register as it was before the write.
Otherwise a read and a write take effect in the order in which they are
made, which can differ from the order of their handshakes.

Translation
-----------

Normal operation
~~~~~~~~~~~~~~~~

Every AR and AW accepted on ``sN_axi_`` is translated with the program ID on
its user signal. For a valid mapping with the needed permission, the request
leaves on ``mN_axi_`` with ``addr = {pfn, va[20:0]}``. A hit takes 6 cycles
from the first cycle in which the request is valid on the west pins to the
first cycle in which it is valid on the east pins (the limit is 8), when it
finds the lookup slot free. AR and AW share one lookup per cycle, so a
request offered together with one of the other direction in every cycle can
wait up to 3 more cycles in S0. An R beat
or a B response takes 3 cycles from the east pins to the west pins (the limit
is 4). A miss adds the walk, which is at least 8 cycles longer.

A burst never crosses a 4 KiB boundary, so it never crosses a page. The slice
does not check or change ``len``, ``size`` or ``burst``.

Each slice translates one request per cycle, shared between AR and AW by round
robin. With two-beat bursts of 32 bytes, reads and writes can each move 32
bytes per cycle per slice at the same time.

Faults
~~~~~~

A request whose translation fails never reaches the fabric. The slice answers
it itself:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Cause
     - Response
     - Fault code
   * - Directory entry not valid, leaf entry not valid, or leaf entry of
       another program ID
     - DECERR
     - 0 (unmapped)
   * - Read of a page without read permission, write of a page without write
       permission
     - SLVERR
     - 1 (permission)
   * - Uncorrectable error in the directory or the leaf entry
     - SLVERR
     - 2 (uncorrectable)

A faulted read returns ``arlen + 1`` beats with ``rdata`` 0, the response code
on every beat and ``rlast`` on the last. A faulted write takes all its W beats
up to ``wlast``, drops them, and then returns one B with the response code.

Ordering
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Two reads with the same ID
     - R bursts return in AR order, faulted ones included.
   * - Two writes with the same ID
     - B responses return in AW order, faulted ones included.
   * - Two requests with different IDs, or a read and a write
     - Order is free.
   * - Any two writes
     - AW leave on the east port in the order in which they were accepted
       on the west port. W beats leave in the same order, each burst whole.
   * - An R burst of the fabric and a local error burst
     - A local burst is sent whole, after a beat with RLAST, and after such
       a beat the slice alternates between the two sources when both wait.
       Fabric beats pass as the fabric sends them, so where the fabric
       interleaves the read data of different IDs, a local burst can fall
       between two beats of another ID's fabric burst.
   * - A B of the fabric and a local error B
     - The slice alternates between the two sources when both wait.
   * - AR and AW in the same cycle
     - Round robin for the lookup slot. Either may go first.

Each slice accepts at most 32 outstanding transactions per ID and direction.
A request beyond that waits on the west port (``arready`` or ``awready`` low)
until a response of that ID and direction has been accepted.

Misses and walks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Two misses to one page in one slice
     - The second joins the first while the first's walk is pending and takes
       the same fill. A miss that comes after the fill has passed takes the
       held fill if it holds the page, and walks again otherwise.
   * - A fill that resolves an entry whose walk request is already in the
       slice's walk output register
     - The request is still sent, so one extra walk of that group can
       happen. A walk request that has not reached that register is dropped.
   * - Two slices miss pages of one group (four pages ``vpn[12:2]``)
     - A request that reaches the walker while a walk of the same group is in
       flight and not yet broadcast is merged with it, and the group is
       broadcast once to all slices. A request that reaches the walker after
       the broadcast starts another walk.
   * - A fill and a miss of one of its pages in S3 in the same cycle
     - The miss takes the fill's outcome for its page, a translation or a
       fault, whatever the page's status.
   * - A fill and a request that read the ways just before the fill's way
       write
     - The request takes the fill's translation from the held fill, as if it
       had hit.
   * - A fill for a page that no entry of a slice waited for
     - That slice does not write the fill into its ways.
   * - A fill entry with status unmapped or uncorrectable
     - Answers the waiting requests of that page with the fault. Never
       written into a way and never held.
   * - A way write (fill, invalidation, way clear or shootdown scan) and a
       lookup
     - The way write takes the lookup slot of that cycle, and the lookup
       waits.
   * - More way writes than the queue of four can hold
     - The writes that find the queue full are dropped. The pages are walked
       again when next missed.
   * - Two fills of pages of one set in flight
     - The victim choice counts replacement updates still in flight, so the
       two never take the same way.
   * - One free pending-miss entry and both an AR and an AW waiting
     - The entry goes to the one that waits, alternating between AR and AW
       when both wait.

Cache errors
~~~~~~~~~~~~

A way entry whose tag matches but whose code word shows an error never hits.
It is written invalid, counted in ``WAY_ERRORS`` and the request is treated as
a miss, so a single- or a double-bit error in a way is repaired by a walk and
is never seen by the cluster. Where a clean way and a way with an error both
match, the clean one hits and the other is still written invalid and
counted. Where two clean ways match, which happens only after a table change
without a shootdown, the lowest-numbered one hits.

Slice ports
-----------

``mmu_slice`` has the AXI4 ports ``s_axi_`` (west) and ``m_axi_`` (east)
with the signals and widths of the top's ``sN_axi_`` and ``mN_axi_``. Its
other ports connect it to the top's walker and shootdown engine. Every slice
output is driven by a register. Every slice input goes into a register, except
the ready inputs, which feed the enables of the output registers.

.. list-table:: Slice control ports (east edge)
   :header-rows: 1
   :widths: 22 7 10 61

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, driven early from the top's tree (see the specification).
   * - ``rst_n``
     - in
     - 1
     - Synchronous core reset from the top's synchronizer, active low.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - The slice's four chains.
   * - ``walk_valid``, ``walk_ready``
     - out, in
     - 1 each
     - Walk request handshake. ``walk_ready`` is a register in the top.
   * - ``walk_pid``, ``walk_vpn``
     - out
     - 6, 13
     - The page to walk.
   * - ``fill_valid``
     - in
     - 1
     - A walked group is broadcast in this cycle. No handshake: the slice
       takes every fill.
   * - ``fill_pid``, ``fill_vpn[12:2]``
     - in
     - 6, 11
     - The group's program ID and group number.
   * - ``fill_status[7:0]``
     - in
     - 8
     - Two bits per page ``j`` of the group at ``[2j+1:2j]``: 0 valid,
       1 unmapped, 2 uncorrectable.
   * - ``fill_pfn[51:0]``, ``fill_read[3:0]``, ``fill_write[3:0]``
     - in
     - 52, 4, 4
     - Frame and permissions of page ``j`` at ``[13j+12:13j]`` and bit ``j``.
   * - ``fill_flip[33:0]``
     - in
     - 34
     - Bits to invert in every way write that this fill causes (error
       injection). 0 in normal operation.
   * - ``sd_req``
     - in
     - 1
     - Shootdown request, a level held by the top until the shootdown ends.
   * - ``sd_pid``, ``sd_first``, ``sd_last``
     - in
     - 6, 13, 13
     - The range to invalidate. Stable while ``sd_req`` is high.
   * - ``sd_scan_done``
     - out
     - 1
     - Set when the slice has flipped its epoch and scanned all 256 sets.
       Cleared when ``sd_req`` falls.
   * - ``sd_drained``
     - out
     - 1
     - High while ``sd_scan_done`` is set and every transaction accepted
       before the epoch flip has had its response accepted on ``s_axi_``.
   * - ``stat_ready``
     - out
     - 1
     - High once the way clear after reset has ended.
   * - ``stat_ecc_error``
     - out
     - 1
     - One-cycle pulse for each lookup whose matching way shows an error.
   * - ``stat_fault_valid``
     - out
     - 1
     - One-cycle pulse when a fault response is decided.
   * - ``stat_fault_code``, ``stat_fault_write``, ``stat_fault_pid``,
       ``stat_fault_addr``
     - out
     - 2, 1, 6, 34
     - The fault's code, direction, program ID and virtual address, valid
       with ``stat_fault_valid``.

Walk and fill protocol
~~~~~~~~~~~~~~~~~~~~~~

A slice sends a walk request for a page that missed when no entry of its own
already waits for a walk of that page. The top takes requests from the four
slices by round robin. For each walked group, the top drives ``fill_*`` for
one cycle, the same values to all four slices. A slice uses a fill for every
page of the group that one of its entries waits for, whether or not it sent
the walk.

Shootdown protocol
~~~~~~~~~~~~~~~~~~

1. The top stops taking walk requests and waits until every walk in flight has
   broadcast its fill.
2. The top raises ``sd_req`` with the range.
3. Each slice stops lookup, lets its pipeline drain into the east port or its
   pending-miss table, performs its queued way writes, clears its
   held fill, flips its epoch, scans its 256 sets and invalidates every way
   entry of ``sd_pid`` with ``sd_first <= vpn <= sd_last``. It then sets
   ``sd_scan_done`` and resumes lookup.
4. When all four slices show ``sd_scan_done``, the top takes walk requests
   again.
5. When all four slices show ``sd_drained``, the top drops ``sd_req`` and the
   shootdown is done.

Transactions accepted after the flip use the tables as they are after the
shootdown started. A request that waits for a walk at the flip is walked
after step 4.

Control registers
-----------------

Addresses are byte offsets on ``ctl_axi_``. Registers marked *core* live in the
core domain and keep their value through a control reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 56

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - --
     - 0x4B4D0001.
   * - 0x004
     - ``STATUS``
     - RO
     - core
     - [0] tables ready (table clear ended). [1] slices ready (all four way
       clears ended). [2] table access busy: 1 from when the core takes a
       command until it has finished it. A command still waiting shows only
       in ``TABLE_CMD[8]``.
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - control
     - [0] shootdown done. [1] fault logged. [2] corrected table error.
       [3] uncorrectable table error. Set by the event, cleared by writing 1.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - control
     - Enables of the ``IRQ_STATUS`` bits. ``ctl_irq`` is the OR of
       ``IRQ_STATUS & IRQ_ENABLE``.
   * - 0x010
     - ``TABLE_INDEX``
     - RW
     - control
     - [16] 0 directory, 1 leaf. [12:0] entry: for the directory
       ``{pid, vpn[12:8]}`` in [10:0], [12:11] ignored, for a leaf
       ``{table[4:0], entry[7:0]}``.
   * - 0x014
     - ``TABLE_WDATA``
     - RW
     - control
     - The 32 data bits to write.
   * - 0x018
     - ``TABLE_CMD``
     - W / RO
     - control
     - Write [0] read, [1] write (write wins if both). Read: [8] busy,
       [17:16] ECC status of the last read (0 clean, 1 corrected,
       2 uncorrectable). A command while busy is ignored.
   * - 0x01C
     - ``TABLE_RDATA``
     - RO
     - control
     - Data bits of the last read, corrected where possible.
   * - 0x020
     - ``SD_PID``
     - RW
     - control
     - [5:0] program ID of the next shootdown.
   * - 0x024
     - ``SD_FIRST``
     - RW
     - control
     - [12:0] first page.
   * - 0x028
     - ``SD_LAST``
     - RW
     - control
     - [12:0] last page. A range with ``SD_LAST < SD_FIRST`` invalidates
       nothing, but still waits for the older transactions.
   * - 0x02C
     - ``SD_CTRL``
     - W / RO
     - mixed
     - Write [0] start. Read: [0] start pending (control), [1] busy (core),
       [2] start toggle (core), [3] done toggle (core).
   * - 0x030
     - ``WAY_ERRORS``
     - RO, W clears
     - core
     - Lookups whose matching way showed an error, all slices. Saturates.
   * - 0x034
     - ``TABLE_CORRECTED``
     - RO, W clears
     - core
     - Single-bit table errors corrected by walks and control reads.
       Saturates.
   * - 0x038
     - ``TABLE_UNCORRECTABLE``
     - RO, W clears
     - core
     - Uncorrectable table errors found by walks and control reads.
       Saturates.
   * - 0x040
     - ``FAULT_INFO``
     - RO, W clears
     - core
     - First fault since cleared: [0] valid, [2:1] code, [3] write, [5:4]
       slice, [13:8] program ID.
   * - 0x044
     - ``FAULT_ADDR``
     - RO
     - core
     - Its virtual address [31:0].
   * - 0x048
     - ``FAULT_ADDR_HI``
     - RO
     - core
     - Its virtual address [33:32] in [1:0].
   * - 0x050
     - ``INJECT_LO``
     - RW
     - control
     - Bits [31:0] of the flip mask.
   * - 0x054
     - ``INJECT_HI``
     - RW
     - control
     - Bits [38:32] of the flip mask in [6:0].
   * - 0x058
     - ``INJECT_CTRL``
     - RW
     - control
     - [0] arm for the next fill broadcast, whether or not a slice writes it
       (mask bits [33:0] on its way writes); the bit clears with that
       broadcast. [1] arm for the next table write from this port (all 39
       bits); the bit clears when that write has been made.

Where an event and a register write meet in one cycle, the event wins: an
``IRQ_STATUS`` bit set by an event stays set against a W1C, a counter keeps
the increment against a clear, and a write of ``INJECT_CTRL`` wins against
the clearing of an arm. A shootdown start written while one is pending joins
it. ``IRQ_STATUS[1]`` is set only when the fault log takes a fault, and when
several slices fault in one cycle the lowest-numbered slice is logged. Events
that occur while the control domain is in reset are held by the core and set
``IRQ_STATUS`` when the reset ends.

Table access
~~~~~~~~~~~~

Software writes ``TABLE_INDEX``, then ``TABLE_WDATA`` for a write, then
``TABLE_CMD``, and polls ``TABLE_CMD`` until busy is 0. A write stores the
SEC-DED code word of ``TABLE_WDATA``, with the armed flip mask applied. A read
fills ``TABLE_RDATA`` and the ECC status, and counts a corrected or an
uncorrectable error like a walk does, setting ``IRQ_STATUS[2]`` or ``[3]``
too. A command written while the tables are cleared after a core reset waits
for the clear, and busy reads 1 from that command until it has been made. The
core samples the index, the write data, the flip mask and ``INJECT_CTRL[1]``
when it takes the command. Only reads change ``TABLE_RDATA`` and the ECC
status.

An access takes one slot of the walk pipeline and writes or reads at the
stage where a walk reads the same word, so the walker keeps the order of its
slots: a walk granted before the access reads every word as it was before
the write, and a walk granted after it reads the written word. A walk reads
its directory and leaf words in different stages, so a walk can combine a
directory entry and a leaf entry written by different accesses. Seen from
the ports, the order of a table write and a walk of the same entry is free.
After changing a valid mapping, software must run a shootdown of that page
before it reuses the old frame.

Corrections are not written back. A word with a single error is corrected
and counted again by every walk and control read that reads it, until a
control write replaces it, and a word with a double error is counted as
uncorrectable each time in the same way.

Shootdown
~~~~~~~~~

Software writes ``SD_PID``, ``SD_FIRST`` and ``SD_LAST``, then writes 1 to
``SD_CTRL``. The request stays pending while another shootdown runs or the
tables are being cleared. When the core takes it, the start toggle flips and
busy rises. When it completes, busy falls, the done toggle flips and
``IRQ_STATUS[0]`` is set. A shootdown has completed when pending and busy are
0 and the two toggles are equal. A control reset clears a pending request
that the core has not taken. It does not stop or forget a running one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A start written while another shootdown runs or a start is pending
     - It stays pending, or joins the pending one, and is taken when the
       engine is idle and the tables are ready.
   * - A request accepted on a slave port in the cycle of the epoch flip, or
       held in S0 at the flip
     - It counts as accepted before the shootdown, and ``sd_drained`` waits
       for its response.
   * - A fill that arrived just before ``sd_req``, or in the cycle in which
       ``sd_req`` rises
     - Its queued way writes are made before the scan and the held fill is
       cleared, so the scan removes any page of the range that it wrote.
   * - A miss during the shootdown
     - The top takes no walk request from the start until every slice has
       scanned. The miss is walked after that, on the tables as they are
       then.
   * - A table access during the shootdown
     - It goes ahead. Walks after the scans read the written words in the
       order of the walk pipeline's slots, as under Table access.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets the whole MMU, control domain included. While it acts, every
       ready and valid output of the slave, master and control ports is 0.
       After it ends, each slice clears its ways (256 cycles) with ``awready``,
       ``arready`` and ``wready`` low, and the top clears the directory and
       leaf banks (2,048 cycles). Walks and table accesses wait for the clear.
       Requests that hit nothing in the empty cache are walked after it. The
       reset drops W beats taken ahead of their AW, a W burst partly sent to
       the fabric (the east W register and the slice's write buffer clear
       without waiting for ``wlast``) and responses not yet returned.
   * - ``rst_ctl_n``
     - Resets the control domain: the AXI4-Lite port, ``IRQ_STATUS``,
       ``IRQ_ENABLE``, ``TABLE_*``, ``SD_PID``, ``SD_FIRST``, ``SD_LAST``, a
       pending shootdown request, and the ``INJECT_*`` registers. While it
       acts, every ready and valid output of the control port and ``ctl_irq``
       are 0. Translation, walks, a running shootdown, the counters and the
       fault log are not disturbed. A table access that the core has already
       taken completes, and its read data is dropped. The reset drops a
       control transfer not yet answered.

Both reset inputs pass through a two-register synchronizer on their own
domain's clock, which delays assertion and release by two edges. The first
edge at which the logic is in reset is the first at which its ports show 0 on
ready and valid, so no transfer is taken by logic in reset. Each reset drops
the transfers in progress at the ports of its domain, so the clusters' and
the fabric's ports must be reset with ``rst_n``, and the control master with
``rst_n`` and ``rst_ctl_n``, or be idle while the reset acts.

The control domain's synchronizer takes ``rst_ctl_n & rst_n`` on
``ctl_clk``, so ``clk_div_phase`` must keep toggling through both resets:
``ctl_clk`` then runs through them, and a core reset reaches the control
domain within four ``clk`` edges. While ``ctl_clk`` is stopped, a core reset
does not reach the control domain.

``clk_div_phase`` passes two ``clk`` registers before the gate that makes
``ctl_clk``. If ``clk_div_phase`` is high in the cycle that ends at edge k,
``ctl_clk`` rises at edge k + 2, one AXI4-Lite period later, so its rising
edges coincide with those of the SoC's AXI4-Lite clock. AXI4-Lite inputs are
sampled, and outputs launched, on those edges.
