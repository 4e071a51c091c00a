diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -542,6 +542,13 @@
      - core
      - Uncorrectable table errors found by walks and control reads.
        Saturates.
+   * - 0x03C
+     - ``FAULT_COUNT``
+     - RO, W clears
+     - core
+     - Requests answered with a fault, all slices. Each slice's
+       ``stat_fault_valid`` pulse counts once, so up to 4 count in one
+       cycle. Saturates at 0xFFFFFFFF.
    * - 0x040
      - ``FAULT_INFO``
      - RO, W clears
@@ -578,13 +585,26 @@
 
 Where an event and a register write meet in one cycle, the event wins: an
 ``IRQ_STATUS`` bit set by an event stays set against a W1C, a counter keeps
-the increment against a clear, and a write of ``INJECT_CTRL`` wins against
+the increment against a clear (after such a clear ``FAULT_COUNT`` holds the
+number of faults of that cycle), and a write of ``INJECT_CTRL`` wins against
 the clearing of an arm. A shootdown start written while one is pending joins
 it. ``IRQ_STATUS[1]`` is set only when the fault log takes a fault, and when
 several slices fault in one cycle the lowest-numbered slice is logged. Events
 that occur while the control domain is in reset are held by the core and set
 ``IRQ_STATUS`` when the reset ends.
 
+A clear acts at the first ``clk`` edge after the edge at which the
+clearing write's ``ctl_axi_bvalid`` rises. A control reset therefore either
+stops the write before its response and its clear, or comes after both. The
+counters count on through a control reset, and a core reset sets them to 0.
+
+``FAULT_COUNT`` counts a fault at the ``clk`` edge after the one that samples
+its ``stat_fault_valid`` pulse. A clear removes the faults sampled before the
+edge at which its write's ``ctl_axi_bvalid`` rises. Faults sampled at that
+edge meet the clear in the counter and are kept, and later ones add to the
+count. A read returns the faults sampled up to two ``clk`` edges before the
+edge at which its ``ctl_axi_rvalid`` rises.
+
 Table access
 ~~~~~~~~~~~~
 
