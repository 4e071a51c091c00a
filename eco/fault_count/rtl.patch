diff -ruN a/rtl/mmu_top.sv b/rtl/mmu_top.sv
--- a/rtl/mmu_top.sv
+++ b/rtl/mmu_top.sv
@@ -1285,12 +1285,13 @@
   );
 
   // counters and fault log
-  logic [3:0]  clear_request;
-  logic [3:0]  clear_acknowledge;
+  logic [4:0]  clear_request;
+  logic [4:0]  clear_acknowledge;
   logic        slices_ready;
   logic [31:0] way_errors;
   logic [31:0] table_corrected;
   logic [31:0] table_uncorrectable;
+  logic [31:0] fault_count;
   logic        fault_valid;
   logic [1:0]  fault_code;
   logic        fault_write;
@@ -1318,6 +1319,7 @@
     .way_errors(way_errors),
     .table_corrected(table_corrected),
     .table_uncorrectable(table_uncorrectable),
+    .fault_count(fault_count),
     .fault_valid(fault_valid),
     .fault_code(fault_code),
     .fault_write(fault_write),
@@ -1375,6 +1377,7 @@
     .way_errors(way_errors),
     .table_corrected(table_corrected),
     .table_uncorrectable(table_uncorrectable),
+    .fault_count(fault_count),
     .fault_valid(fault_valid),
     .fault_code(fault_code),
     .fault_write(fault_write),
diff -ruN a/rtl/mmu_top_control.sv b/rtl/mmu_top_control.sv
--- a/rtl/mmu_top_control.sv
+++ b/rtl/mmu_top_control.sv
@@ -42,6 +42,7 @@
   input  logic [31:0] way_errors,
   input  logic [31:0] table_corrected,
   input  logic [31:0] table_uncorrectable,
+  input  logic [31:0] fault_count,
   input  logic        fault_valid,
   input  logic [1:0]  fault_code,
   input  logic        fault_write,
@@ -63,8 +64,8 @@
   output logic [5:0]  shootdown_pid,
   output logic [12:0] shootdown_first,
   output logic [12:0] shootdown_last,
-  output logic [3:0]  clear_request,
-  input  logic [3:0]  clear_acknowledge,
+  output logic [4:0]  clear_request,
+  input  logic [4:0]  clear_acknowledge,
   output logic [38:0] inject_mask,
   output logic        inject_fill_arm,
   output logic        inject_table_arm
@@ -86,6 +87,7 @@
   localparam logic [9:0] ADDRESS_WAY_ERRORS = 10'h00c;
   localparam logic [9:0] ADDRESS_TABLE_CORRECTED = 10'h00d;
   localparam logic [9:0] ADDRESS_TABLE_UNCORRECTABLE = 10'h00e;
+  localparam logic [9:0] ADDRESS_FAULT_COUNT = 10'h00f;
   localparam logic [9:0] ADDRESS_FAULT_INFO = 10'h010;
   localparam logic [9:0] ADDRESS_FAULT_ADDR = 10'h011;
   localparam logic [9:0] ADDRESS_FAULT_ADDR_HI = 10'h012;
@@ -318,12 +320,13 @@
   end
 
   // counter and fault log clears
-  logic [3:0] clear_write;
+  logic [4:0] clear_write;
 
   assign clear_write[0] = write_any & (write_address == ADDRESS_WAY_ERRORS);
   assign clear_write[1] = write_any & (write_address == ADDRESS_TABLE_CORRECTED);
   assign clear_write[2] = write_any & (write_address == ADDRESS_TABLE_UNCORRECTABLE);
   assign clear_write[3] = write_any & (write_address == ADDRESS_FAULT_INFO);
+  assign clear_write[4] = write_any & (write_address == ADDRESS_FAULT_COUNT);
 
   always_ff @(posedge ctl_clk) begin
     if (!rst_n) begin
@@ -440,6 +443,7 @@
       ADDRESS_WAY_ERRORS: read_value = way_errors;
       ADDRESS_TABLE_CORRECTED: read_value = table_corrected;
       ADDRESS_TABLE_UNCORRECTABLE: read_value = table_uncorrectable;
+      ADDRESS_FAULT_COUNT: read_value = fault_count;
       ADDRESS_FAULT_INFO: read_value = fault_valid ? {18'd0, fault_pid, 2'd0, fault_slice, fault_write, fault_code, 1'b1} : 32'd0;
       ADDRESS_FAULT_ADDR: read_value = fault_valid ? fault_addr[31:0] : 32'd0;
       ADDRESS_FAULT_ADDR_HI: read_value = fault_valid ? {30'd0, fault_addr[33:32]} : 32'd0;
diff -ruN a/rtl/mmu_top_status.sv b/rtl/mmu_top_status.sv
--- a/rtl/mmu_top_status.sv
+++ b/rtl/mmu_top_status.sv
@@ -16,14 +16,15 @@
   input  logic [2:0]       corrected_count,
   input  logic [2:0]       uncorrectable_count,
 
-  // clears of way errors, corrected, uncorrectable and the fault log, levels held until acknowledged
-  input  logic [3:0]       clear_request,
-  output logic [3:0]       clear_acknowledge,
+  // clears of way errors, corrected, uncorrectable, the fault log and the fault count, levels held until acknowledged
+  input  logic [4:0]       clear_request,
+  output logic [4:0]       clear_acknowledge,
 
   output logic             slices_ready,
   output logic [31:0]      way_errors,
   output logic [31:0]      table_corrected,
   output logic [31:0]      table_uncorrectable,
+  output logic [31:0]      fault_count,
   output logic             fault_valid,
   output logic [1:0]       fault_code,
   output logic             fault_write,
@@ -34,7 +35,7 @@
 );
 
   // clear handshakes
-  logic [3:0] clear;
+  logic [4:0] clear;
 
   assign clear = clear_request & ~clear_acknowledge;
 
@@ -86,6 +87,26 @@
     .value(table_uncorrectable)
   );
 
+  // faults of all four slices
+  logic [2:0] fault_event_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fault_event_count <= '0;
+    end else begin
+      fault_event_count <= 3'(stat_fault_valid[0]) + 3'(stat_fault_valid[1]) + 3'(stat_fault_valid[2]) + 3'(stat_fault_valid[3]);
+    end
+  end
+
+  mmu_top_error_counter u_fault_count (
+    .clk(clk),
+    .rst_n(rst_n),
+    .scan_en(scan_en),
+    .clear(clear[4]),
+    .increment(fault_event_count),
+    .value(fault_count)
+  );
+
   // first fault since the clear, from the lowest slice when several fault in one cycle
   logic       capture;
   logic [1:0] first_slice;
