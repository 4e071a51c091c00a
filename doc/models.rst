Protocol models
===============

Two explicit-state models check the rules by which the MMU keeps translations
in order, merges misses and walks, fills the ways and completes a shootdown.
They are written in Murphi, checked with Rumur (Debian package ``rumur``) and
kept in ``model/``. ``make model`` generates, compiles and runs both, outside
CI. A run fails on a violated property, on a deadlock and on a cover point
that is never reached.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
     - States
     - Time
     - Result
   * - ``messages.m``
     - two slices, walker, fill broadcast, shootdown engine, fabric
     - 9,627,775
     - 73 s
     - no error
   * - ``pipeline.m``
     - one slice, cycle by cycle, from S0 to S4
     - 3,059,294
     - 155 s
     - no error

Times are wall-clock on four threads of the 15-core build machine while
other jobs ran on it (load average 9 to 12), and ``make model`` took four
minutes in all.

Message model
-------------

``messages.m`` holds two slices, the walker and the shootdown engine as
message-passing agents, and each step of the model is one atomic action of
one agent. A slice takes requests into S0, looks one of them up at a time and
places it as the specification's section Order classes and the pending-miss
table describes, with the held fill, the walk-pending bit and the way-write
queue. The lookup reads the ways in one step and decides in a later one, so a
fill and its way write can fall between the two, as in DR-1. The walker keeps
a two-entry request buffer per slice and up to two walks in flight, merges a
request with a walk of the same group that has not been broadcast, reads the
tables when it starts a walk and broadcasts the fill to both slices in one
step. The engine and the slices follow the shootdown steps, with ``sd_req``,
``sd_scan_done`` and ``sd_drained`` as levels and the per-ID epoch copies of
the specification's section Shootdown in the slice. The fabric answers the
oldest issued request of any ID and direction, so it is in order per ID and
free across IDs.

Software changes page 0 once, to a new frame or to unmapped, and then starts
one shootdown of page 0. Page 1 is never mapped, so every request to it is
answered locally with a fault. The two pages lie in different groups, so two
walks can be in flight. Slice 0 takes two requests and slice 1 takes one,
each a read or a write of either ID to either page, at any time before,
during or after the shootdown. At reset page 0 is in the ways of neither
slice, of slice 0 or of both.

.. list-table::
   :header-rows: 1

   * - Check
     - Property
   * - ownership
     - After a slice flips, its held fill and way-write queue hold no entry
       of the old mapping, and after it scans no way does. A way may hold the
       page again only from a fill of the new table.
   * - data
     - No request taken after its slice's flip is translated with the old
       mapping. Once the engine drops ``sd_req``, no translation with the old
       mapping is outstanding anywhere. An unmapped page is never translated.
   * - responses
     - Every response is for the oldest unanswered request of its ID and
       direction, fabric and local responses alike.
   * - order
     - A request leaves for the fabric only when every older request of its
       order class has left, so writes issue in the order in which they were
       taken.
   * - completion
     - When every slice shows ``sd_drained``, no request taken before the flip
       is still unanswered (DR-3).
   * - unexpected messages
     - A fill reaching a slice between ``sd_req`` and its ``sd_scan_done``, a
       fill broadcast between ``sd_req`` and the end of every scan, a second
       ``sd_req`` and ``sd_req`` falling before a scan has ended are errors.
   * - deadlock
     - Every rule uses up a request, a walk request, a walk, a way write or a
       shootdown step, so every run ends in a state with no rule enabled.
       The only such state that is not a deadlock has every request answered
       and the shootdown complete.

The model leaves out the following.

* More requests. With three requests in slice 0 and one in slice 1 a run had
  passed 101 million states after 15 minutes, and with two in each slice 82
  million after 10 minutes, and neither run finished. Two and one are the
  smallest counts at which two requests of a slice meet on an ID, a page or
  the flip, and the slices meet in the walker and the shootdown.
* Slices 2 and 3, six of the eight walk slots, and the round robin of the
  walker, which takes the slices' requests in any order.
* Other pages of a group. A walk covers one page, so the merge of different
  pages of one group in the walker is not modelled.
* The cycle timing of the pipeline, the PMT's capacity and its reservation,
  which the pipeline model covers. The PMT here has room for every request.
* W beats, the write-data buffer, bursts, the R merge, the limit of 32
  requests per ID, the register stages of R and B, and the local response's
  report and free timing.
* Permission faults, uncorrectable status, way errors and the scan's
  invalidation of corrupt ways, error injection, resets, the control port,
  table access from the control port, and a second shootdown with its start
  and done toggles. The range is page 0 alone.
* Replacement. A way is never evicted, which leaves out misses caused by
  capacity.

Pipeline model
--------------

``pipeline.m`` holds one slice, and each firing of its clock rule is one
clock edge. The cluster's AR and AW, the fill broadcast and the round-robin
choice between AR and AW are the inputs of that edge. It has the AR and AW
skid registers of two entries each, S1 to S3, a PMT of two entries kept in
age order, the held fill, a way-write queue of two entries, the walk request
of each entry, the way contents of two pages, and the registered AR and AW
ready with the reservation made one cycle ahead. The S1 slot holds a lookup,
a way write or the scan. The way SRAMs are read and written at the edge that
ends the slot, so a write is seen by the lookup in the next slot. S3 decides
from the PMT at the start of the cycle and from the fill of that cycle, and
the entry it writes is not matched by that fill. The shootdown follows steps
1 to 7 of the specification's section Shootdown in the slice.

The two pages form one group. Page 1 is mapped until software changes it to a
new frame or to unmapped and shoots it down, and page 0 stays mapped. Reads
use two IDs and either page, and writes use page 1. The environment stands
for the rest of the MMU and keeps the rules of the walker and the engine.

* A fill can arrive in any cycle, since another slice may have walked the
  group, except between ``sd_req`` and the slice's ``sd_scan_done``. It
  carries the old mapping only until ``sd_req`` rises.
* The top raises ``sd_req`` at any time after software changes the page,
  resumes walks after the scan and drops ``sd_req`` at any time after that.
  The condition on ``sd_drained`` is checked in the message model.
* S4 and the fabric form one count per ID and direction of issued requests
  that have no response yet. Reads may have two issued requests and writes
  one, and the fabric answers them in order per ID.
* A fault is reported from the cycle after it is decided, one per cycle and
  lowest entry first. Its local response follows the report, one per
  direction at a time, is taken by the cluster in the same cycle, and the
  entry is freed one cycle later.
* When one entry is left for the next cycle, the model offers it to AR or to
  AW as it chooses, which covers every order of taking turns.

.. list-table::
   :header-rows: 1

   * - Check
     - Property
   * - no lost request (DR-2)
     - S3 always finds a free PMT entry for a request that it must place.
   * - no endless wait (DR-1)
     - Every merged entry has a walk entry for its page in the PMT. A walk
       entry's request is sent, and every walk ends in a fill, so no entry
       waits for a fill that has already passed.
   * - order
     - An observer marks one request. No request of its class taken after it
       may reach S4 before it, nor send a local response while it or another
       request of its ID and direction waits for the fabric.
   * - ownership
     - After the flip, the held fill, the way-write queue and the S1 slot hold
       no entry of the old mapping, and after the scan no way does.
   * - data
     - A request taken after the flip never hits on, or takes a fill of, the
       old mapping. No way write is queued at the flip.

Translated and faulted entries wait only for older entries of their order
class and for the fabric, so the checks above leave no cycle of waits. The
clock rule is always enabled, so the model itself never deadlocks.

The model leaves out the following.

* Three PMT entries in the regular run. With ``PMT_DEPTH`` set to 3 the model
  explored 56,222,514 states in 59 minutes and 4.8 GB and found no error, so
  that run is kept out of ``make model``. With two entries at most two
  requests are held in S0 to S3 while the PMT is empty.
* Separate S4 registers. Their room is the issued count above, so S4 is full
  when two reads or one write wait for the fabric.
* W beats, the write-data buffer and the write route queue, R bursts, the R
  merge, and the limit of 32 requests per ID.
* Permission faults, way errors and the ECC part of the scan, the pseudo-LRU
  and its victim choice, the clear after reset, and the 256 cycles of the
  scan, which take one S1 slot here.
* More than one slice and the walker's timing, which the message model and
  the environment's rules stand in for.

Findings
--------

The message model finds no fault in the specification. The pipeline model
finds none in the specification as it now stands. Run on the specification
before its reservation timing and same-cycle fill rules were recorded, the
pipeline model found the two faults below. The specification's section Order
classes and the pending-miss table now carries a rule against each, and the
model checks those rules as written. ``OFF=ALTERNATE_LAST_ENTRY`` and
``OFF=ARRIVING_FILL_ANY_STATUS`` give the earlier text back and reproduce the
counterexamples.

AR and AW on the last reserved entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule that a request is taken only while the free entries outnumber the
requests held in S0 to S3 was applied to AR and AW separately, so both could
be taken at one edge on a single free entry. The counterexample, with a PMT
of two entries and no fill arriving:

1. At edge 1 a write W1 to page 1, which is not in the ways, is taken. One
   entry is left unreserved.
2. At edge 2 a read R1 of page 0 and a write W2 to page 1 are both taken.
   Three requests are now held against two free entries.
3. W1 misses in S3 and becomes a walk entry, and R1 misses and becomes a walk
   entry too. The PMT is full.
4. At edge 7 W2 misses in S3 and finds no free entry. It is lost, or S3 would
   have to stall, which a shootdown's drain cannot allow (DR-2).

The smallest fix is to give the last entry to one channel only. The
specification now makes the reservation one cycle ahead with registered
ready, counts the acceptances of the cycle, and gives the last entry to AR and
AW in turn, which closes the case.

Fill of a faulting page in the cycle of a late miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 1 for a miss in S3 took a translation from the fill of the same cycle
only if that fill held a valid entry for the page. Rule 2 merges onto an
entry whose walk-pending bit is set, and that bit is still set in the cycle
in which the fill clears it. The counterexample:

1. At edges 1 and 2 a read R1 and a write W1 to page 1 are taken.
2. R1 misses in S3 and becomes a walk entry. Software then makes page 1
   unmapped, as it does for a freed page before its shootdown.
3. At edge 6 the fill of the group arrives with page 1 unmapped while W1 is
   in S3. R1's entry becomes a fault. W1 is not taken by rule 1, because the
   entry is not valid, and merges onto R1's entry by rule 2.
4. The fill has passed, so W1 waits forever, and every later write waits
   behind it. This is DR-1 for a page whose status is not valid, and the held
   fill does not help because it keeps only valid entries.

The smallest fix is for rule 1 to take the fill of the same cycle whatever
the page's status, while the held fill keeps only valid entries. The
specification now says so in the paragraph after the reservation rule.
Item 1 of its list of miss rules still says that either fill must hold a
valid entry and should be reworded to match. Holding faulting entries in the
held fill as well would be wrong, because software may map an unmapped page
without a shootdown, and a held unmapped status would then fault requests to
it until the next fill.

Other results
~~~~~~~~~~~~~

With the held fill removed, both models still pass (11,313,137 states in the
message model and 5,304,754 in the pipeline model). Because a miss merges
only onto a walk-pending entry, a late miss after its fill has passed sends a
second walk instead of waiting. The held fill therefore saves that walk and is
not needed for correctness.

Each check was seen to fail when the rule it stands on was taken out of a
copy of the model. These runs are not part of ``make model``.

.. list-table::
   :header-rows: 1

   * - Rule taken out
     - Model
     - Check that failed
   * - merge only onto walk-pending entries (DR-1)
     - both
     - deadlock in the message model, merged entry without a walk entry in
       the pipeline model
   * - reservation at S0 (DR-2)
     - pipeline
     - request lost in S3
   * - epoch copy per ID and direction (DR-3)
     - message
     - ``sd_drained`` with a request from before the flip unanswered
   * - shootdown step 3, queued way writes before the flip
     - both
     - ownership
   * - shootdown step 4, held fill cleared
     - both
     - ownership
   * - engine waits for walks in flight before ``sd_req``
     - message
     - fill between ``sd_req`` and the scan
   * - S3 hit waits behind an older request of its class
     - pipeline
     - order
   * - local response waits for older responses of its ID
     - pipeline
     - order

Decisions for the specification
-------------------------------

The models had to settle the following points, which the specification
should state.

1. A slice takes fills while ``sd_scan_done`` is set and ``sd_req`` is still
   high, because walks resume before ``sd_req`` falls. It gets none after
   the cycle in which ``sd_req`` rises until it sets ``sd_scan_done``.
2. The fill broadcast reaches a slice no later than ``sd_req`` does, so a
   fill broadcast before ``sd_req`` rises, or in the cycle in which it
   rises, is taken before the flip. An extra register stage on the fill
   path alone would let a fill arrive during the drain.
3. Every fill loads the held fill, and a fill without a valid entry empties
   it.
4. S3 decides from the PMT as it stands at the start of the cycle, and a PMT
   entry freed in a cycle is given out from the next cycle on. The entry that
   S3 writes is not matched by the fill of the same cycle.
5. An S3 hit that finds its S4 register full, or taken by a PMT entry in
   that cycle, enters the PMT as translated in its reserved entry.
6. Way writes are queued only for entries that waited at the start of the
   cycle. The miss that takes the fill of its own cycle queues no write.
7. The walker may merge a request with a walk whose fill is broadcast in the
   same cycle, because the slice's entry existed before its request left and
   is matched by that fill. A request still in the walker's buffer when its
   group's fill passes is walked again, which costs only the walk.
8. When the last entry is given to AR and AW in turn, neither channel may be
   passed over forever. The model allows any order and does not check this.
9. Step 1 acts in the first cycle in which the slice's ``sd_req`` register is
   high. The flip is made at the edge at which S1 to S3 are empty and no way
   write is queued, and lookups resume at the edge at which the scan ends.
10. A request taken at the edge of the flip counts as taken before it, as
    the requests held in S0 do.
11. A copy counts down only while it is above zero.
12. The specification's step 3 performs the queued way writes, and the
    Interface document allows them to be dropped. Either keeps a freed page
    out of the ways, and the models perform them.

Test cases
----------

Each counterexample above, and each case that the rules in the last table
guard against, is a testbench case. Cycle offsets are swept where the case
depends on one.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Case
     - Steps
     - Expected outcome
   * - M1
     - Keep the PMT busy with misses whose walks are slow, so that exactly one
       entry is left unreserved. In that cycle offer an AR and an AW that both
       miss, and hold the fills back until both have reached S3.
     - Only one of AR and AW is taken in that cycle. Every request is
       answered, and no request reaches S3 without a free entry.
   * - M2
     - Make a page unmapped. Send a read or write to it, then a second
       request to the same page, offset so that it is in S3 in the cycle the
       group's fill arrives. Sweep the offset over the walk latency, with the
       same ID and with another.
     - Both requests get DECERR. The second never merges onto the first, and
       later writes are not held up.
   * - M3
     - A read misses page P and walks. A second read of P reads the ways
       before the fill's way write, and a fill of another group arrives in
       the next cycle, replacing the held fill before the second read reaches
       S3.
     - The second read sends its own walk and returns P's data. Neither read
       waits forever.
   * - M4
     - A write with ID 1 is outstanding, at the fabric or waiting for a walk,
       when a shootdown starts. After the flip a read with ID 0 is taken and
       answered, by the fabric or with a local fault, before the write's B.
     - ``sd_drained``, and the shootdown's done, wait for the write's B.
   * - M5
     - A read misses page P, whose entry software then changes. The walk
       has read the old entry, and its fill arrives in the last cycle before
       ``sd_req`` reaches the slice, with its way write still queued. Also
       run with the fill two and three cycles earlier.
     - The way write lands before the scan, which invalidates it. The held
       fill is empty after the flip. A read of P after the shootdown is
       walked on the new table, and no request after completion uses the
       old frame.
   * - M6
     - Start a shootdown while a walk is in flight.
     - ``sd_req`` rises only after that walk's fill. No fill arrives between
       ``sd_req`` and the last slice's ``sd_scan_done``.
   * - M7
     - A write to an unmapped page, then a write that hits, in consecutive
       cycles.
     - The hit's AW leaves the east port only after the faulted write's B
       has been accepted on the west port.
   * - M8
     - Two reads with one ID. The first hits and is issued, and the fabric
       holds its R back. The second faults.
     - The second read's DECERR burst follows the first read's R burst.

Running the models
------------------

``make model`` at the top, or ``make`` in ``model/``, runs both models, and
``make messages`` or ``make pipeline`` in ``model/`` runs one. Each run writes
the generated model, its C source, the verifier and its log to
``build/model/``. ``OFF=NAME`` sets a correction constant of the model to
false before the run, for example ``make pipeline OFF=ALTERNATE_LAST_ENTRY``,
and a name that the model does not have fails the run. The verifiers use four
threads and less than 0.7 GB of memory.
