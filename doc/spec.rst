Kumasi MMU specification
========================

The Kumasi MMU is the sandbox memory management unit of a computational-storage
SSD controller. It translates the 34-bit sandbox virtual addresses of four
compute-unit clusters into physical addresses of a 16 GiB local DRAM, with
2 MiB pages and two-level page tables for 64 sandboxes. It runs at 1,066 MHz
(938 ps, the LPDDR5-8533 command clock) at the slow corner of ASAP7 (SS,
0.63 V, 100 C). Ports and registers are specified in the Interface document. The
physical plan (floorplan, budgets, clock tree and power grid) is in the
Physical plan document.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned own instances
     - Macros
   * - top
     - ``mmu_top``
     - 1
     - 12,000
     - 5 x ``fakeram7_2048x39``: directory, leaf banks 0 to 3
   * - partition
     - ``mmu_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 25,000 each
     - 4 x ``fakeram7_256x34``: ways 0 to 3

Slice N serves cluster port ``sN_axi_`` and fabric port ``mN_axi_``. The top
holds the walker, the page tables, the shootdown engine, the control block,
the register slices of the east ports and the clock and reset logic. The
parameter ``PMT_DEPTH`` of the slice (allowed 4 to 16) sets the depth of its
pending-miss table and of its write-data buffer (``2 * PMT_DEPTH`` beats). It
is 6. At the first synthesis depth 5 came nearest the planned 25,000 cells
(25,413) but sustained only 26.6 bytes per cycle, because the reservation
rule then leaves too few entries for the requests in S0 to S3. Depth 6 is the
smallest that sustains 32 bytes per cycle, at 26,666 cells (the runs table
has every depth).

Address and table formats
-------------------------

A virtual address ``va[33:0]`` splits into the page number ``vpn = va[33:21]``
and the offset ``va[20:0]``. The program ID ``pid[5:0]`` comes with each
request on ``aruser`` or ``awuser``.

.. list-table::
   :header-rows: 1

   * - Structure
     - Words x bits
     - Data fields (bit 0 first)
   * - cache way
     - 256 x 34
     - [0] valid, [6:1] pid, [11:7] vpn[12:8], [24:12] pfn, [25] read,
       [26] write
   * - directory
     - 2048 x 39
     - [0] valid, [5:1] table, [11:6] offset, [31:12] reserved
   * - leaf bank
     - 2048 x 39
     - [0] valid, [13:1] pfn, [14] read, [15] write, [21:16] pid,
       [31:22] reserved

Reserved bits are stored as written and ignored by the walker.

Cache index
~~~~~~~~~~~

The set index is ``set = vpn[7:0] ^ {pid[1:0], pid[5:0]}``, the same for all
four ways. Every sandbox starts at the same addresses, so without the skew the
first pages of all sandboxes would share a few sets. The stored tag
``{pid, vpn[12:8]}`` together with the set gives back the whole page number.

Page tables
~~~~~~~~~~~

The directory holds 32 entries for each sandbox, at index
``{pid, vpn[12:8]}``. A valid entry names table ``t`` (0 to 31) and an offset
``o`` (6 bits). The page's leaf entry is entry ``e`` of table ``t``, with

    ``e[7:2] = vpn[7:2] ^ o`` and ``e[1:0] = vpn[1:0]``.

The offset lets sandboxes share a table without colliding. Every sandbox
needs a mapping for page 0, and with ``e = vpn[7:0]`` only 32 sandboxes could
map it. With the offset, sandboxes that share a table are given different
groups. A leaf entry holds the program ID that owns it, and a leaf entry of
another program ID reads as unmapped.

The 32 tables of 256 entries hold one entry for each of the 8,192 frames of
2 MiB. Entry ``e`` of table ``t`` is stored in leaf bank
``(t + e) mod 4`` at word ``{t, e[7:2]}``. The four entries of a group
(``e[7:2]`` equal) then lie in four different banks at the same word, and so
does one entry of four consecutive tables. This is the skewed assignment of
the reference thesis "Automatic Parallel Memory Address Generation for
Parallel DSP Computing", section 3.2, with a skew of one bank per table. The
walker reads the whole group in one cycle and rotates it into page order:
bank ``k`` holds page ``j = (k - t) mod 4`` of the group.

Status of a page
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Condition, first that applies
     - Status
   * - directory entry uncorrectable
     - uncorrectable (all four pages)
   * - directory entry not valid
     - unmapped (all four pages)
   * - leaf entry uncorrectable
     - uncorrectable
   * - leaf entry not valid, or its pid differs from the request's
     - unmapped
   * - otherwise
     - valid, with the leaf's pfn, read and write

SEC-DED code
~~~~~~~~~~~~

Every word in the ways and tables carries an extended Hamming code over its
``k`` data bits (27 or 32): six check bits ``c[5:0]`` at word bits
``[k+5:k]`` and an overall parity bit at bit ``k+6``. Data bit ``i`` has the
position ``p(i)``, the ``(i+1)``-th integer of 3, 5, 6, 7, 9, 10, ... (every
integer from 3 on that is not a power of two). Check bit ``c[b]`` is the XOR
of the data bits whose position has bit ``b`` set. The parity bit is the XOR
of all data and check bits, so a word of zeros is a valid code word with all
fields 0.

On a read, the syndrome ``s`` is the XOR of the stored and the recomputed
check bits, and ``q`` is the XOR of the whole word.

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``q``
     - Meaning
   * - 0
     - 0
     - clean
   * - any
     - 1
     - single error, corrected: the data bit at position ``s``, or a check or
       parity bit
   * - nonzero
     - 0
     - double error, uncorrectable

The walker and control reads correct single errors in the tables. The slice
never corrects a way: any way entry whose raw tag matches and whose ``s`` or
``q`` is nonzero is dropped, as described below.

Slice
-----

Lookup pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - AR and AW skid registers at the west edge, two entries each.
   * - S1
     - Round robin between AR and AW, set index formed, way SRAMs addressed.
       A way write (fill, invalidation, clear or scan) takes the S1 slot
       instead, ahead of a lookup.
   * - S2
     - Four ways read and registered, raw tags ``{valid, pid, vpn[12:8]}``
       compared, hit vector registered.
   * - S3
     - Syndrome of the matching way checked, way selected, physical address
       formed, permission and order checks, and the held fill compared.
   * - S4
     - AR or AW output register at the east edge, two entries each.

A request that hits on a clean way with the needed permission and with no
older request of its order class waiting goes from S3 to S4, six cycles after
it was valid on the top's west pins (the top adds one register at the east
pins). Where two ways match, the lowest-numbered clean one is taken. That only
happens after a table change without a shootdown, which software must not do.

Replacement is tree pseudo-LRU, three bits per set in registers, updated by
every hit in S3 and by every fill write. A fill write goes to the victim that
the bits name at the time of the write.

A matching way with a nonzero syndrome is not a hit. The slice pulses
``stat_ecc_error``, queues a write of zeros to that way and set (an
invalidation), and treats the request as a miss. A single- or double-bit
error in a way is therefore repaired by a walk.

Order classes and the pending-miss table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads keep AXI order per ID, and writes leave in the order in which they were
accepted, because their W beats leave the buffer in that order. A request
must therefore wait when an older request of its order class is still in the
pending-miss table (PMT): a read waits behind any PMT read with the same ID,
and a write behind any PMT write.

The PMT has ``PMT_DEPTH`` entries. Each holds one accepted request (ID,
address, length, size, burst type, program ID, direction and age) and one of
these states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - walk
     - a miss for which this entry owes a walk; its walk-pending bit is set
   * - merged
     - a miss that waits for the fill of a page that another entry walks
   * - translated
     - has its physical address and waits for its turn to issue
   * - fault
     - has its fault code and waits to send its local response

S3 places a request in the PMT when it misses, when it faults, or when it
hits but must wait behind an older request of its order class. A miss:

1. takes the translation from the fill arriving in this cycle for its page,
   whatever that page's status, or from the held fill if it holds a valid
   entry for its page, and becomes translated or fault;
2. otherwise merges onto an entry of the same ``{pid, vpn}`` whose walk-pending
   bit is set, and becomes merged;
3. otherwise becomes walk, sets its walk-pending bit and queues a walk
   request for its page.

A miss never merges onto an entry whose walk-pending bit is clear, because
that entry's fill may already have passed (DR-1).

Walk requests leave on ``walk_valid`` oldest first, one per cycle while
``walk_ready`` is high. A fill matches every walk or merged entry with the
fill's ``pid`` and ``vpn[12:2]``, and each takes its own page ``j =
vpn[1:0]``: status valid gives translated (or fault with code 1 where the
permission is missing), unmapped gives fault code 0, uncorrectable fault code
2. The walk-pending bit is cleared. An entry whose walk request has not left
yet drops it.

Every accepted request has a PMT entry reserved for it. A request is taken on
the west port only while the free entries outnumber the requests held in S0
to S3, so S3 can always place a request and the pipeline drains also while a
shootdown stalls lookup (DR-2). Ready is registered, so the reservation is
made one cycle ahead: it counts this cycle's acceptances but not this cycle's
departures, and when one entry is left it goes to AR and AW in turn.

A miss in S3 takes the fill that arrives in the same cycle for its page
whatever that page's status, since it could otherwise merge onto an entry
that the same fill resolves and wait forever (the pipeline model found this
case, see the Protocol models document). S3 sees the PMT as it stands at the
start of the cycle: an entry freed in a cycle is reused from the next, the
entry that S3 writes is not matched by that cycle's fill, and way writes are
queued only for entries that already waited at the start of the cycle. An
S3 hit that finds S4 full, or taken by a PMT entry in that cycle, enters the
PMT as translated. A walk request already in the
walk output register is sent even when a fill resolves its entry in the
meantime, so one extra walk can happen.

Held fill and way writes
~~~~~~~~~~~~~~~~~~~~~~~~

The slice holds the valid entries of the last fill in a register. Every
fill loads it, so a fill with no valid entry empties it. S3 and
every new PMT entry compare against it, so a request that read the ways just
before the fill's way write still takes the fill (DR-1). Entries whose status
is not valid are never held. The held fill is cleared at a shootdown's epoch
flip.

A fill is written into the ways only for pages that an entry of this slice
waited for and whose status is valid (DR-4). A page that the slice takes
only from another slice's fill (arriving or held) is not written, which costs
a later walk. Each written page queues one way write, which takes one S1
slot. The queue holds four writes, an invalidation first and then fill pages
0 to 3. Writes that find it full are dropped, which costs a later walk but
no correctness. Every way write of a fill has ``fill_flip`` applied to its
34 bits. Pseudo-LRU updates land one cycle late, and the victim choice allows
for updates still in flight, so two fills of one set never take the same
way. Where a clean and a corrupt way both match, the clean one hits and the
corrupt one is still invalidated and reported.

Issue
~~~~~

Each cycle, each of the AR and AW output registers (S4) takes one request:
the oldest translated PMT entry that is first in its order class, else the
S3 hit. A PMT entry goes first, and the S3 hit then enters the PMT as
translated. An AW is issued only while the write route queue (the AWs whose W
beats have not all left) has room.

Faults and local responses
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault entry stays in the PMT until the west port has accepted its whole
local response, so later requests of its order class wait behind it. It
sends that response when it is first in its order class and every older
transaction with its ID and direction has had its response accepted on the
west port. For a write, its W beats are also taken from the buffer in their
turn and dropped, and its B waits for the dropped ``wlast``. The slice
reports one fault per cycle on ``stat_fault_valid``, lowest entry first,
from the cycle after the fault is decided, and a fault's local response
starts only after its report. One local read burst and one local B are sent
at a time, and the entry is freed one cycle after the last beat is
accepted.

Write-data buffer
~~~~~~~~~~~~~~~~~

W beats from the west port enter a FIFO of ``2 * PMT_DEPTH`` beats in arrival
order, which AXI makes the AW order. A beat leaves towards the east port (or
is dropped for a faulted write) once its write's AW has been issued. The
buffer takes beats before their AW arrives. The write route queue, which
holds the issued AWs whose beats have not all left, is ``PMT_DEPTH`` deep. W
beats may reach the fabric before their AW handshake, which AXI allows.

Responses
~~~~~~~~~

R and B from the fabric pass through the slice's input and output registers,
two stages each. Local responses (faulted reads as whole bursts, faulted
writes as one B) merge in front of the west output registers. The R merge
switches only after a beat with RLAST, and alternates when both sources wait.
The first beat of the next local burst can be accepted at the earliest at the
fifth edge after the edge that accepted the last beat of the one before.

The slice counts, for each ID and direction, the transactions accepted on the
west port and not yet answered there. A response is answered when its last
beat (RLAST, or B) is accepted by the cluster. A request is accepted only
while its count is below 32. Ready is registered, so AR (or AW) ready falls
while any ID of that direction has 32 outstanding, and other IDs wait too.

Reset and clear
~~~~~~~~~~~~~~~

After a core reset the slice writes zeros to all 256 sets of its four ways
and clears its pseudo-LRU bits (256 cycles), and holds ``awready``,
``arready`` and ``wready`` low until the clear ends. It then raises
``stat_ready``. The slice registers ``rst_n`` once more, so it enters and
leaves reset one cycle after the top's synchronizer output.

Shootdown in the slice
~~~~~~~~~~~~~~~~~~~~~~

When ``sd_req`` rises, the slice:

1. stops taking requests from S0 into S1 (S0 still accepts, and requests
   held there at the flip count as taken before it);
2. lets S1 to S3 drain into S4 or the PMT;
3. performs the way writes still queued, so that none lands after the scan;
4. clears the held fill;
5. flips its epoch: for each ID and direction it copies the count of
   transactions accepted and not yet answered, and from then on counts each
   copy down on that ID's answered responses;
6. reads each of the 256 sets and writes zeros to every way whose entry has
   ``pid == sd_pid`` and ``sd_first <= vpn <= sd_last`` (the set gives back
   ``vpn[7:0]``), or a nonzero syndrome;
7. sets ``sd_scan_done`` and resumes lookup.

A request taken at the flip edge counts as taken before the flip, and a copy
counts down only while it is above zero. A fill that arrives in the cycle
in which ``sd_req`` rises is taken before the flip. The slice takes no later
fill before setting ``sd_scan_done``, and the top holds fills in that time,
because the fill path to a slice is no longer than the ``sd_req`` path and
the engine raises ``sd_req`` only when no walk is in flight.

``sd_drained`` is high while ``sd_scan_done`` is set and every copy is zero.
One ID's responses return in order, so the copy reaches zero exactly when the
last transaction accepted before the flip has been answered (DR-3). Requests
taken after the flip miss on the scanned pages and are walked on the new
tables, because the top holds walks until all slices have scanned. Steps 3
and 4 keep a fill that arrived just before the shootdown from restoring a
freed page.

Top
---

Walker
~~~~~~

The walker holds a two-entry request buffer for each slice and drives
``walk_ready`` from it. It takes one request per cycle from the four buffers
by round robin. A request for a group (``pid``, ``vpn[12:2]``) that is already
in flight and has not been broadcast is merged with that walk and dropped.
Up to 8 walks are in flight. A walk:

1. reads the directory at ``{pid, vpn[12:8]}``;
2. corrects the directory word, and forms ``t`` and the group
   ``g = vpn[7:2] ^ o``;
3. reads the four leaf banks at word ``{t, g}``;
4. corrects each leaf word, forms each page's status, and rotates the banks
   into page order;
5. broadcasts the group on ``fill_*`` to all four slices in one cycle.

The walk pipeline has eight stages: grant, directory read, directory
register, syndrome, correction and leaf address, leaf read, leaf register and
syndrome, correction, status and rotation into the fill register. A walk
slot is held from grant until the fill register loads, so the slice sees
``fill_valid`` 11 cycles after its request handshake, and up to eight walks
run at eight walks in nine cycles. The merge compare is registered, so a new
buffer head waits one cycle before it is granted or merged, and it is also
compared with the walk granted in the cycle before. A merge does not move the
round-robin pointer.

All four leaf words are read and checked on every walk behind a valid
directory entry. Behind a directory word that is uncorrectable or not valid,
no leaf error is counted. Each corrected single error counts in
``TABLE_CORRECTED`` and each uncorrectable one in ``TABLE_UNCORRECTABLE``, so
one walk can count up to five errors. A walk sets the matching ``IRQ_STATUS``
bits too.

After a core reset the walker writes zeros to all 2,048 words of the
directory and the four leaf banks. Walks and table accesses wait until that
ends, and ``STATUS[0]`` then rises.

Table access from the control port takes the directory or leaf slot of a
cycle in which no walk starts, and a waiting access holds back exactly one
walk grant. The leaf bank and word of an access follow the skewed assignment.
A leaf access reads all four banks and writes only the addressed one.

Shootdown engine
~~~~~~~~~~~~~~~~

The engine takes a pending start when it is idle and the tables are ready. It
flips the start toggle, stops taking walk requests, waits until no walk is in
flight, and raises ``sd_req``. When all slices show ``sd_scan_done`` it takes
walk requests again. When all show ``sd_drained`` it drops ``sd_req``, waits
until every ``sd_scan_done`` has fallen, flips the done toggle and sets
``IRQ_STATUS[0]``. The busy flag and both toggles are core registers, so a
control reset never makes an older shootdown's done look like a newer one's
(DR-7).

Control block
~~~~~~~~~~~~~

The AXI4-Lite slave and the control registers run on ``ctl_clk``. A command
to the core (table access, shootdown start, counter clear, fault log clear,
injection arm) is a level held until the core acknowledges it with a level,
so no ``clk`` pulse is lost between the domains. Core registers are read
directly. Both directions are timed within one ``clk`` cycle, since the
clocks share one source.

Error injection: ``INJECT_CTRL[0]`` puts the mask's bits [33:0] on
``fill_flip`` for the next fill broadcast, whether or not a slice writes it,
and ``INJECT_CTRL[1]`` XORs the 39-bit mask into the next table write from the
control port.

East register slices
~~~~~~~~~~~~~~~~~~~~

Each channel of each fabric port passes one forward register at the east
edge. Valid and data are registered there, and ready passes through to the
slice's two-entry output or input stage, which registers it. So every ready
path crosses the die once, from a register or a pin to a register, and a
stage keeps a fixed latency of one cycle. The slice's two-entry stages hold
the beats in flight when the fabric stops. A second forward register can be
added on a long channel without a change of protocol, provided the slice's
stage grows by one entry.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 938 ps
     - 10 ns
   * - ``ctl_clk``
     - clock gate on ``clk``, enabled from ``clk_div_phase`` after two
       registers
     - 1,876 ps
     - not created, the gate is held open

``clk_div_phase`` is high in the ``clk`` cycle that ends with a rising edge
of the SoC's AXI4-Lite clock. It passes two registers, which take one whole
AXI4-Lite period, and then enables the gate, so ``ctl_clk`` rises together
with the SoC's clock (DR-8). The gate's enable registers have no reset, so
``ctl_clk`` runs through every reset while ``clk_div_phase`` toggles (DR-5).
Paths between ``clk`` and ``ctl_clk`` are timed in one ``clk`` cycle and need
no synchronizer.

``rst_n`` resets the core domain and ``rst_ctl_n`` the control domain. Each
passes a synchronizer of two registers without asynchronous clear, on its
own domain's clock, so assertion as well as release is synchronous. The
control synchronizer takes ``rst_ctl_n & rst_n``, so a core reset also
resets the control domain from a ``ctl_clk`` register, and the control
outputs keep their 940 ps budget. An
asynchronous assertion would reach the control registers inside their setup
window, and a partly cleared table command could then be taken by the running
core. All other registers use the synchronizer outputs as synchronous resets,
since ASAP7 has no scan flop with an asynchronous reset. The core reset also
resets the control domain. Every ready and valid output of a port is gated by
its domain's synchronizer output (DR-5).

Minimum reset lengths: ``rst_n`` 8 cycles of ``clk`` and ``rst_ctl_n`` 4
cycles of ``ctl_clk``. Each covers the two synchronizer edges and at least two
further edges of the domain's clock with the reset acting.

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1, every clock gate is
open, both synchronizers are bypassed (their outputs held inactive), and all
registers shift on ``clk`` at 100 MHz. Each slice has four chains and the top
four of its own, 20 at the top's ports. Chains invert, since ASAP7's scan flop
has only QN. The synchronizer registers and the gate's enable registers are
not on a chain. Clock gates, synchronizers and SRAMs stand behind the wrappers
``mmu_clock_gate``, ``mmu_reset_sync``, ``mmu_sram_256x34`` and
``mmu_sram_2048x39``.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Planned
     - Limit
   * - AR or AW hit, west pins to east pins
     - S0 to S4, top east register slice
     - 6
     - 8
   * - R or B, east pins to west pins
     - top east register slice, slice input and output registers
     - 3
     - 4

A 64-byte transfer is two beats of 32 bytes. One lookup per cycle, shared
by AR and AW, serves one 64-byte read and one 64-byte write every two cycles,
which is 32 bytes per cycle in each direction per slice. Fill writes take
lookup slots only in the slice that waited for the page, so hits in one slice
keep their rate while another slice misses.
