diff -ruN a/rtl/mmu_top_control.sv b/rtl/mmu_top_control.sv
--- a/rtl/mmu_top_control.sv
+++ b/rtl/mmu_top_control.sv
@@ -95,7 +95,16 @@
   localparam logic [9:0] ADDRESS_INJECT_HI = 10'h015;
   localparam logic [9:0] ADDRESS_INJECT_CTRL = 10'h016;
 
-  localparam logic [31:0] IDENTIFIER = 32'h4b4d0001;
+  localparam logic [31:0] IDENTIFIER = 32'h4b4d0002;
+
+  // an offset that holds no register: 0x04C and every offset above 0x058
+  function automatic logic unmapped(input logic [9:0] address);
+    return (address == 10'h013) || (address > ADDRESS_INJECT_CTRL);
+  endfunction
+
+  // the response of the last write and of the last read: OKAY, or SLVERR at an unmapped offset
+  logic write_okay;
+  logic read_okay;
 
   // write address and data, held until both have arrived
   logic       aw_held;
@@ -111,7 +120,7 @@
   assign ctl_axi_awready = ~aw_held & rst_n;
   assign ctl_axi_wready = ~w_held & rst_n;
   assign ctl_axi_bvalid = b_pending & rst_n;
-  assign ctl_axi_bresp = mmu_pkg::RESP_OKAY;
+  assign ctl_axi_bresp = write_okay ? mmu_pkg::RESP_OKAY : mmu_pkg::RESP_SLVERR;
 
   // a write is made only after the previous response has gone, so writes are at least two cycles apart
   assign write_fire = aw_held & w_held & ~b_pending;
@@ -140,6 +149,15 @@
     end
   end
 
+  // taken with the write, held while its B waits
+  always_ff @(posedge ctl_clk) begin
+    if (!rst_n) begin
+      write_okay <= 1'b1;
+    end else if (write_fire) begin
+      write_okay <= ~unmapped(write_address);
+    end
+  end
+
   mmu_clock_gate u_aw_gate (
     .clk(ctl_clk),
     .enable(ctl_axi_awvalid & ctl_axi_awready),
@@ -393,7 +411,7 @@
 
   assign ctl_axi_arready = ~ar_held & rst_n;
   assign ctl_axi_rvalid = r_pending & rst_n;
-  assign ctl_axi_rresp = mmu_pkg::RESP_OKAY;
+  assign ctl_axi_rresp = read_okay ? mmu_pkg::RESP_OKAY : mmu_pkg::RESP_SLVERR;
   assign read_fire = ar_held & ~r_pending;
 
   always_ff @(posedge ctl_clk) begin
@@ -463,6 +481,7 @@
 
   always_ff @(posedge read_clk) begin
     ctl_axi_rdata <= rst_n ? read_value : 32'd0;
+    read_okay <= ~(rst_n & unmapped(read_address));
   end
 
 endmodule
