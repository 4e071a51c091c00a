diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -552,6 +552,12 @@
      - core
      - Uncorrectable table errors found by walks and control reads.
        Saturates.
+   * - 0x03C
+     - ``FAULT_COUNT``
+     - RO, W clears
+     - core
+     - Requests that a slice answers with a fault, all slices, once each.
+       Up to 4 count in one cycle. Saturates at 0xFFFFFFFF.
    * - 0x040
      - ``FAULT_INFO``
      - RO, W clears
@@ -589,13 +595,35 @@
 
 Where an event and a register write meet in one cycle, the event wins: an
 ``IRQ_STATUS`` bit set by an event stays set against a W1C, a counter keeps
-the increment against a clear, and a write of ``INJECT_CTRL`` wins against
+the increment against a clear (after such a clear ``FAULT_COUNT`` holds the
+number of faults that met it), and a write of ``INJECT_CTRL`` wins against
 the clearing of an arm. A shootdown start written while one is pending joins
 it. ``IRQ_STATUS[1]`` is set only when the fault log takes a fault, and when
 several slices fault in one cycle the lowest-numbered slice is logged. Events
 that occur while the control domain is in reset are held by the core and set
 ``IRQ_STATUS`` when the reset ends.
 
+The clear of a counter or of ``FAULT_INFO`` acts at the first ``clk`` edge
+after the ``ctl_clk`` edge at which its write is made. A control reset that
+holds the control port's ready and valid outputs at 0 from an earlier edge
+stops the write, so neither its B nor its clear comes. One that holds them
+at 0 from the edge at which the write is made keeps the B at 0, but the
+clear still acts, so after a control reset software reads a counter again
+before it relies on a clear whose B it did not see. A later control reset
+neither undoes nor repeats the clear. The counters count on through a
+control reset, and a core reset sets them to 0.
+
+``FAULT_COUNT`` counts each request that a slice answers itself with a fault
+(see Faults), once, whatever its burst length. Error responses that the
+fabric returns are passed back and not counted. The slice reports a fault on
+``stat_fault_valid`` before its response starts, and the count takes it at
+the ``clk`` edge after the one that samples the report, so at the latest one
+``clk`` edge after the first R beat or the B of its response is valid. A
+clear removes the faults sampled before the edge at which its write is made.
+Faults sampled at that edge meet the clear in the counter and are kept, and
+later ones add to the count. A read returns the faults sampled up to two
+``clk`` edges before the edge at which it is made.
+
 Table access
 ~~~~~~~~~~~~
 
