diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -126,7 +126,9 @@
      - Notes
    * - ``ctl_axi_awaddr[11:0] ctl_axi_awvalid``
      - in
-     - Byte address. Bits 1 to 0 are ignored.
+     - Byte offset in the port's 4 KiB window, since the port has no
+       address bits above 11. Bits 1 to 0 are ignored. Bits 11 to 2 are
+       decoded in full, so no register has an alias in the window.
    * - ``ctl_axi_awready``
      - out
      -
@@ -140,19 +142,20 @@
      -
    * - ``ctl_axi_bresp[1:0] ctl_axi_bvalid``
      - out
-     - Always OKAY.
+     - OKAY, or SLVERR for a write to an unmapped offset.
    * - ``ctl_axi_bready``
      - in
      -
    * - ``ctl_axi_araddr[11:0] ctl_axi_arvalid``
      - in
-     -
+     - Decoded as ``ctl_axi_awaddr``.
    * - ``ctl_axi_arready``
      - out
      -
    * - ``ctl_axi_rdata[31:0] ctl_axi_rresp[1:0] ctl_axi_rvalid``
      - out
-     - Always OKAY. Unused addresses and bits read 0.
+     - OKAY, or SLVERR with ``rdata`` 0 for a read of an unmapped offset.
+       Unused bits read 0.
    * - ``ctl_axi_rready``
      - in
      -
@@ -168,10 +171,31 @@
 are taken while a B waits are made only after that B is accepted. A read is
 made at the edge after its address is taken and no R is waiting, and its R
 rises at that edge. ``ctl_irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one
-``ctl_clk`` cycle later. A read and a write made at the same edge meet in a
-fixed order: the read returns the register as it was before the write.
-Otherwise a read and a write take effect in the order in which they are
-made, which can differ from the order of their handshakes.
+``ctl_clk`` cycle later. Reads and writes take effect in the order in which
+they are made, which can differ from the order of their handshakes.
+
+The response of a write or a read is decided by its offset alone, at the
+edge at which it is made, and is held with its B or R until that is
+accepted. ``wstrb`` and the write data do not change it.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Requests that meet
+     - Outcome
+   * - A write taken while the B of an earlier write waits
+     - The waiting B keeps its own response until ``bready`` takes it. The
+       later write is made after that, and its B answers by its own offset.
+   * - A read taken while the R of an earlier read waits
+     - The waiting R keeps its own data and response until ``rready`` takes
+       it. The later read is made after that, and answers by its own offset.
+   * - A read and a write made at the same edge
+     - Each answers by its own offset. The read returns the register as it
+       was before the write.
+   * - An access offered while a control reset ends
+     - It is taken at the first edge at which the control logic is out of
+       reset, and is made and answered as at any other edge.
 
 Translation
 -----------
@@ -468,7 +492,7 @@
      - ``ID``
      - RO
      - --
-     - 0x4B4D0001.
+     - 0x4B4D0002.
    * - 0x004
      - ``STATUS``
      - RO
@@ -593,6 +617,11 @@
        broadcast. [1] arm for the next table write from this port (all 39
        bits); the bit clears when that write has been made.
 
+The offsets in the table answer OKAY, read-only ones included, and a write
+to a read-only register is ignored. Every other offset is unmapped:
+0x04C and every offset from 0x05C to 0xFFC. A read of an unmapped offset
+returns 0 and a write to one changes nothing, and both answer SLVERR.
+
 Where an event and a register write meet in one cycle, the event wins: an
 ``IRQ_STATUS`` bit set by an event stays set against a W1C, a counter keeps
 the increment against a clear (after such a clear ``FAULT_COUNT`` holds the
