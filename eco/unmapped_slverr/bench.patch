diff -ruN a/tb/mmu_tb.sv b/tb/mmu_tb.sv
--- a/tb/mmu_tb.sv
+++ b/tb/mmu_tb.sv
@@ -52,7 +52,7 @@
   localparam bit [11:0] REG_INJECT_LO = 12'h050;
   localparam bit [11:0] REG_INJECT_HI = 12'h054;
   localparam bit [11:0] REG_INJECT_CTRL = 12'h058;
-  localparam bit [31:0] ID_VALUE = 32'h4b4d_0001;
+  localparam bit [31:0] ID_VALUE = 32'h4b4d_0002;
 
   // clocks, resets and the phase of the bench's AXI4-Lite clock
   logic clk;
@@ -3043,6 +3043,283 @@
     finish_run(300, 300, 400);
   endtask
 
+  // unmapped control offsets: sandbox 24 has page 0 read-write and page 1 read-only
+  localparam bit [5:0] UNMAPPED_PID = 6'd24;
+
+  // edges of the last control address handshakes
+  longint write_taken_edge = -1;
+  longint read_taken_edge = -1;
+
+  always @(posedge clk) begin
+    if (ctl_edge) begin
+      if (ctl_axi_awvalid === 1'b1 && ctl_axi_awready === 1'b1) begin
+        write_taken_edge = edge_number;
+      end
+      if (ctl_axi_arvalid === 1'b1 && ctl_axi_arready === 1'b1) begin
+        read_taken_edge = edge_number;
+      end
+    end
+  end
+
+  // the 22 registers in offset order, 0x04C skipped
+  function automatic bit [11:0] register_offset(input int index);
+    return index < 19 ? 12'(4 * index) : 12'(4 * index + 4);
+  endfunction
+
+  task automatic expect_response(input bit [1:0] response, input bit [11:0] address, input string what);
+    bit [1:0] expected;
+    expected = mmu_tb_model_pkg::control_response(address);
+    if (response !== expected) begin
+      fail($sformatf("%s: %s, expected %s", what, mmu_tb_model_pkg::response_name(response),
+                     mmu_tb_model_pkg::response_name(expected)));
+    end
+  endtask
+
+  // register values that no access of the test may change
+  bit [31:0] kept [22];
+
+  task automatic keep_all();
+    for (int index = 0; index < 22; index++) begin
+      reg_read(register_offset(index), kept[index]);
+    end
+  endtask
+
+  task automatic expect_kept(input string what);
+    for (int index = 0; index < 22; index++) begin
+      reg_expect(register_offset(index), kept[index], 32'hffff_ffff, what);
+    end
+  endtask
+
+  // 0x04C, offsets above 0x058, and every register with one of address bits 7 to 11 flipped
+  bit [11:0] unmapped [$];
+
+  function automatic void list_unmapped();
+    unmapped = '{12'h04c, 12'h04f, 12'h05c, 12'h05d, 12'h060, 12'h07c, 12'h0fc, 12'h3fc, 12'h7fc, 12'hbfc, 12'hffc};
+    for (int index = 0; index < 22; index++) begin
+      for (int bit_number = 7; bit_number < 12; bit_number++) begin
+        unmapped.push_back(register_offset(index) ^ (12'd1 << bit_number));
+      end
+    end
+  endfunction
+
+  // a table read at an alias of TABLE_CMD would replace TABLE_RDATA, and a start at one of SD_CTRL would flip its
+  // toggles
+  task automatic unmapped_accesses();
+    bit [31:0] data;
+    list_unmapped();
+    foreach (unmapped[i]) begin
+      reg_expect(unmapped[i], 0, 32'hffff_ffff, $sformatf("unmapped offset %h", unmapped[i]));
+    end
+    foreach (unmapped[i]) begin
+      data = unmapped[i][6:0] == REG_TABLE_CMD[6:0] ? 32'h1 : 32'hffff_ffff;
+      reg_write(unmapped[i], data, i % 5 == 4 ? 4'h0 : 4'hf);
+    end
+    wait_edges(40);
+    expect_kept("after writes to unmapped offsets");
+  endtask
+
+  // a write taken while the B of the write before it waits
+  task automatic write_held_behind(input bit [11:0] first_address, input bit [31:0] first_data,
+                                   input bit [11:0] second_address, input bit [31:0] second_data, input int hold);
+    bit [1:0] first_response;
+    bit [1:0] second_response;
+    bit [1:0] held_response;
+    bit completed;
+    u_control.write_behind(first_address, first_data, second_address, second_data, hold, first_response,
+                           second_response, held_response, completed);
+    expect_response(held_response, first_address,
+                    $sformatf("the waiting B of a write to %h, with a write to %h taken %0d edges before",
+                              first_address, second_address, hold));
+    expect_response(first_response, first_address,
+                    $sformatf("the B of a write to %h at bready, with a write to %h held behind it", first_address,
+                              second_address));
+    expect_response(second_response, second_address,
+                    $sformatf("the B of a write to %h held behind the B of a write to %h", second_address,
+                              first_address));
+  endtask
+
+  // a read taken while the R of the read before it waits
+  task automatic read_held_behind(input bit [11:0] first_address, input bit [31:0] first_value,
+                                  input bit [11:0] second_address, input bit [31:0] second_value, input int hold);
+    bit [33:0] first_answer;
+    bit [33:0] second_answer;
+    bit [33:0] held_answer;
+    bit completed;
+    u_control.read_behind(first_address, second_address, hold, first_answer, second_answer, held_answer, completed);
+    expect_response(held_answer[1:0], first_address,
+                    $sformatf("the waiting R of a read of %h, with a read of %h taken %0d edges before",
+                              first_address, second_address, hold));
+    expect_response(first_answer[1:0], first_address,
+                    $sformatf("the R of a read of %h at rready, with a read of %h held behind it", first_address,
+                              second_address));
+    expect_response(second_answer[1:0], second_address,
+                    $sformatf("the R of a read of %h held behind the R of a read of %h", second_address,
+                              first_address));
+    if (held_answer[33:2] !== first_value || first_answer[33:2] !== first_value) begin
+      fail($sformatf({"the R of a read of %h, with a read of %h held behind it: %h while waiting and %h at rready,",
+                      " expected %h"}, first_address, second_address, held_answer[33:2], first_answer[33:2],
+                     first_value));
+    end
+    if (second_answer[33:2] !== second_value) begin
+      fail($sformatf("the R of a read of %h held behind the R of a read of %h: %h, expected %h", second_address,
+                     first_address, second_answer[33:2], second_value));
+    end
+  endtask
+
+  // a write and a read made at one edge
+  task automatic write_beside_read(input bit [11:0] write_address, input bit [31:0] data,
+                                   input bit [11:0] read_address, input bit [31:0] expected);
+    bit [31:0] value;
+    fork
+      reg_write(write_address, data);
+      reg_read(read_address, value);
+    join
+    if (write_made_edge != read_response_edge) begin
+      fail($sformatf("bench: the write to %h was made at edge %0d and the read of %h at edge %0d", write_address,
+                     write_made_edge, read_address, read_response_edge));
+    end
+    expect_response(u_control.last_bresp, write_address,
+                    $sformatf("a write to %h made at one edge with a read of %h", write_address, read_address));
+    expect_response(u_control.last_rresp, read_address,
+                    $sformatf("a read of %h made at one edge with a write to %h", read_address, write_address));
+    if (value !== expected) begin
+      fail($sformatf("a read of %h made at one edge with a write to %h: %h, expected %h", read_address,
+                     write_address, value, expected));
+    end
+  endtask
+
+  // a write and a read that wait on the port through a control reset are taken at the first edge after it
+  task automatic accesses_after_control_reset(input bit [11:0] write_address, input bit [31:0] data,
+                                              input bit [11:0] read_address, input bit [31:0] expected);
+    bit [31:0] value;
+    longint first_edge;
+    assert_control_reset();
+    wait_edges(6);
+    fork
+      reg_write(write_address, data);
+      reg_read(read_address, value);
+      begin
+        wait_edges(2);
+        release_control_reset();
+      end
+    join
+    first_edge = ctl_quiet_until(ctl_release_edge) + 2;
+    if (write_taken_edge != first_edge || read_taken_edge != first_edge) begin
+      fail($sformatf({"a write to %h and a read of %h waiting through a control reset were taken at edges %0d and",
+                      " %0d, expected %0d"}, write_address, read_address, write_taken_edge, read_taken_edge,
+                     first_edge));
+    end
+    expect_response(u_control.last_bresp, write_address,
+                    $sformatf("a write to %h in the first cycle after a control reset", write_address));
+    expect_response(u_control.last_rresp, read_address,
+                    $sformatf("a read of %h in the first cycle after a control reset", read_address));
+    if (value !== expected) begin
+      fail($sformatf("a read of %h in the first cycle after a control reset: %h, expected %h", read_address, value,
+                     expected));
+    end
+  endtask
+
+  task automatic test_unmapped_slverr();
+    set_directory(UNMAPPED_PID, 0, 1, 26, 0);
+    map_page(UNMAPPED_PID, 13'd0, 13'd2600);
+    map_page(UNMAPPED_PID, 13'd1, 13'd2601, 1, 0);
+    for (int slice = 0; slice < 4; slice++) begin
+      void'(send(slice, 0, 1, UNMAPPED_PID, 13'd0));
+      void'(send(slice, 1, 1, UNMAPPED_PID, 13'd0));
+      void'(send(slice, 1, 2, UNMAPPED_PID, 13'd1));
+    end
+    wait_idle("requests of sandbox 24");
+
+    // every register holds a value that a write at an alias would change
+    table_check(0, {2'd0, UNMAPPED_PID, 5'd0});
+    reg_write(REG_IRQ_ENABLE, 32'h5);
+    reg_write(REG_TABLE_INDEX, 32'h0001_0abc);
+    reg_write(REG_TABLE_WDATA, 32'h5a5a_1234);
+    reg_write(REG_SD_PID, 32'h15);
+    reg_write(REG_SD_FIRST, 32'h0123);
+    reg_write(REG_SD_LAST, 32'h0456);
+    reg_write(REG_INJECT_LO, 32'h1357_9bdf);
+    reg_write(REG_INJECT_HI, 32'h55);
+    reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
+    keep_all();
+    if (kept[2] != 32'h2 || kept[7] == 0 || kept[15] != 4 || !kept[16][0]) begin
+      fail($sformatf("bench: IRQ_STATUS %h, TABLE_RDATA %h, FAULT_COUNT %h and FAULT_INFO %h before the accesses",
+                     kept[2], kept[7], kept[15], kept[16]));
+    end
+    for (int index = 0; index < 22; index++) begin
+      reg_expect(register_offset(index) | 12'h3, kept[index], 32'hffff_ffff, "a read with address bits 1 to 0 set");
+    end
+
+    // unmapped offsets, then the read-only registers and a write without strobes
+    unmapped_accesses();
+    reg_write(REG_ID, 32'hffff_ffff);
+    reg_write(REG_STATUS, 32'hffff_ffff);
+    reg_write(REG_TABLE_RDATA, 32'hffff_ffff);
+    reg_write(REG_FAULT_ADDR, 32'hffff_ffff);
+    reg_write(REG_FAULT_ADDR_HI, 32'hffff_ffff);
+    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff, 4'h0);
+    expect_kept("after writes to the read-only registers");
+
+    // writes held behind a waiting B
+    for (int hold = 0; hold < 3; hold++) begin
+      write_held_behind(12'h04c, 32'hffff_ffff, REG_IRQ_ENABLE, 32'(hold + 1), hold);
+      reg_expect(REG_IRQ_ENABLE, 32'(hold + 1), 32'hffff_ffff, "IRQ_ENABLE written behind the B of a write to 04c");
+      write_held_behind(REG_SD_PID, 32'(hold + 8), 12'h820, 32'hffff_ffff, hold);
+      reg_expect(REG_SD_PID, 32'(hold + 8), 32'hffff_ffff, "SD_PID after a write to 820 was held behind its B");
+    end
+    write_held_behind(12'h05c, 0, 12'hffc, 0, 1);
+    write_held_behind(REG_SD_FIRST, 32'h0077, REG_SD_LAST, 32'h0088, 1);
+    reg_expect(REG_SD_LAST, 32'h0088, 32'hffff_ffff, "SD_LAST written behind the B of a write to SD_FIRST");
+
+    // reads held behind a waiting R
+    for (int hold = 0; hold < 3; hold++) begin
+      read_held_behind(12'h04c, 0, REG_ID, ID_VALUE, hold);
+      read_held_behind(REG_SD_LAST, 32'h0088, 12'h828, 0, hold);
+    end
+    read_held_behind(12'h05c, 0, 12'hffc, 0, 1);
+    read_held_behind(REG_SD_FIRST, 32'h0077, REG_SD_LAST, 32'h0088, 1);
+
+    // a write and a read made at one edge
+    write_beside_read(REG_SD_FIRST, 32'h0099, 12'h04c, 0);
+    write_beside_read(12'h060, 32'hffff_ffff, REG_SD_FIRST, 32'h0099);
+    write_beside_read(12'h424, 32'hffff_ffff, REG_SD_FIRST, 32'h0099);
+    write_beside_read(12'hffc, 32'hffff_ffff, 12'h05c, 0);
+    write_beside_read(REG_SD_LAST, 32'h0111, REG_SD_LAST, 32'h0088);
+    reg_expect(REG_SD_FIRST, 32'h0099, 32'hffff_ffff, "SD_FIRST after writes to 060 and 424 beside its reads");
+    reg_expect(REG_SD_LAST, 32'h0111, 32'hffff_ffff, "SD_LAST written at one edge with its read");
+
+    // accesses in the first cycle after a control reset
+    accesses_after_control_reset(12'h04c, 32'hffff_ffff, 12'h05c, 0);
+    accesses_after_control_reset(REG_IRQ_ENABLE, 32'h3, 12'h800, 0);
+    reg_expect(REG_IRQ_ENABLE, 32'h3, 32'hffff_ffff, "IRQ_ENABLE written in the first cycle after a control reset");
+    accesses_after_control_reset(12'h40c, 32'hffff_ffff, REG_IRQ_ENABLE, 0);
+    reg_expect(REG_IRQ_ENABLE, 0, 32'hffff_ffff, "IRQ_ENABLE after a write to 40c just after a control reset");
+    accesses_after_control_reset(REG_SD_PID, 32'h2a, REG_ID, ID_VALUE);
+    reg_expect(REG_SD_PID, 32'h2a, 32'hffff_ffff, "SD_PID written in the first cycle after a control reset");
+
+    // every writable register back to its reset value, each write OKAY
+    reg_write(REG_IRQ_STATUS, 32'hf);
+    reg_write(REG_IRQ_ENABLE, 0);
+    reg_write(REG_TABLE_INDEX, 0);
+    reg_write(REG_TABLE_WDATA, 0);
+    reg_write(REG_TABLE_CMD, 0);
+    reg_write(REG_SD_PID, 0);
+    reg_write(REG_SD_FIRST, 0);
+    reg_write(REG_SD_LAST, 0);
+    reg_write(REG_SD_CTRL, 0);
+    reg_write(REG_WAY_ERRORS, 0);
+    reg_write(REG_TABLE_CORRECTED, 0);
+    reg_write(REG_TABLE_UNCORRECTABLE, 0);
+    reg_write(REG_FAULT_COUNT, 0);
+    reg_write(REG_FAULT_INFO, 0);
+    reg_write(REG_INJECT_LO, 0);
+    reg_write(REG_INJECT_HI, 0);
+    reg_write(REG_INJECT_CTRL, 0);
+    fault_count_base = faults_answered();
+    reg_expect(REG_FAULT_INFO, 0, 32'hffff_ffff, "FAULT_INFO after its clear");
+    finish_run(4, 8, 4);
+  endtask
+
   initial begin
     int unsigned seed_value;
     lost_writes_allowed = 0;
@@ -3071,6 +3348,7 @@
       "ordering": test_ordering();
       "replacement": test_replacement();
       "fault_count": test_fault_count();
+      "unmapped_slverr": test_unmapped_slverr();
       default: begin
         fail($sformatf("no test named %s", test_name));
         finish_run(0, 0, 0);
diff -ruN a/tb/mmu_tb_control.sv b/tb/mmu_tb_control.sv
--- a/tb/mmu_tb_control.sv
+++ b/tb/mmu_tb_control.sv
@@ -50,6 +50,12 @@
   bit [1:0] bresp_seen;
   bit [1:0] rresp_seen;
   bit [31:0] rdata_seen;
+  bit bvalid_seen;
+  bit rvalid_seen;
+
+  // responses of the last write and read that completed
+  bit [1:0] last_bresp;
+  bit [1:0] last_rresp;
 
   initial begin
     source = new(64'd505);
@@ -73,6 +79,10 @@
     bresp_seen = 0;
     rresp_seen = 0;
     rdata_seen = 0;
+    bvalid_seen = 0;
+    rvalid_seen = 0;
+    last_bresp = 0;
+    last_rresp = 0;
     awaddr = 0;
     awvalid = 0;
     wdata = 0;
@@ -97,6 +107,8 @@
       bresp_seen = bresp;
       rresp_seen = rresp;
       rdata_seen = rdata;
+      bvalid_seen = bvalid;
+      rvalid_seen = rvalid;
     end
     if (judging) begin
       if ($isunknown({awready, wready, bvalid, arready, rvalid, irq})) begin
@@ -150,6 +162,16 @@
     #(0.05);
   endtask
 
+  function automatic void check_response(input string access, input bit [11:0] address, input bit [1:0] response);
+    bit [1:0] expected;
+    expected = mmu_tb_model_pkg::control_response(address);
+    if (response !== expected) begin
+      mmu_tb_model_pkg::fail($sformatf("control %s %h: %s, expected %s", access, address,
+                                       mmu_tb_model_pkg::response_name(response),
+                                       mmu_tb_model_pkg::response_name(expected)));
+    end
+  endfunction
+
   // order 0 sends address and data together, 1 the address first, 2 the data first
   task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input int order,
                        output bit completed);
@@ -192,9 +214,8 @@
         show_data = 1;
       end else begin
         if (address_done && data_done && b_seen) begin
-          if (bresp_seen !== 2'b00) begin
-            mmu_tb_model_pkg::fail($sformatf("control write to %h: bresp %0d", address, bresp_seen));
-          end
+          check_response("write to", address, bresp_seen);
+          last_bresp = bresp_seen;
           completed = 1;
           break;
         end
@@ -255,9 +276,12 @@
         end
       end else begin
         if (address_done && r_seen) begin
-          if (rresp_seen !== 2'b00) begin
-            mmu_tb_model_pkg::fail($sformatf("control read of %h: rresp %0d", address, rresp_seen));
+          check_response("read of", address, rresp_seen);
+          if (rresp_seen === mmu_tb_model_pkg::SLVERR && rdata_seen !== 0) begin
+            mmu_tb_model_pkg::fail($sformatf("control read of %h: rdata %h with SLVERR, expected 0", address,
+                                             rdata_seen));
           end
+          last_rresp = rresp_seen;
           data = rdata_seen;
           completed = 1;
           break;
@@ -279,4 +303,166 @@
     read_busy = 0;
   endtask
 
+  // a second write whose address and data are taken while the first one's B waits with bready low; the first B is
+  // taken after hold more edges, then the second
+  task automatic write_behind(input bit [11:0] first_address, input bit [31:0] first_data,
+                              input bit [11:0] second_address, input bit [31:0] second_data, input int hold,
+                              output bit [1:0] first_response, output bit [1:0] second_response,
+                              output bit [1:0] held_response, output bit completed);
+    int waited;
+    while (write_busy) begin
+      next_edge();
+    end
+    write_busy = 1;
+    completed = 0;
+    first_response = 0;
+    second_response = 0;
+    held_response = 0;
+    waited = 0;
+    #(0.05);
+    awaddr = first_address;
+    wdata = first_data;
+    wstrb = 4'hf;
+    awvalid = 1;
+    wvalid = 1;
+    bready = 0;
+
+    // first write, its B left waiting
+    do begin
+      next_edge();
+      waited++;
+      if (aw_seen) begin
+        awvalid = 0;
+      end
+      if (w_seen) begin
+        wvalid = 0;
+      end
+    end while (!bvalid_seen && waited < 100);
+
+    // second write taken behind it
+    awaddr = second_address;
+    wdata = second_data;
+    awvalid = 1;
+    wvalid = 1;
+    while ((awvalid || wvalid) && waited < 100) begin
+      next_edge();
+      waited++;
+      if (aw_seen) begin
+        awvalid = 0;
+      end
+      if (w_seen) begin
+        wvalid = 0;
+      end
+    end
+    repeat (hold) begin
+      next_edge();
+      waited++;
+    end
+    held_response = bresp_seen;
+    if (!bvalid_seen) begin
+      mmu_tb_model_pkg::fail($sformatf("control write to %h: its B fell with bready low", first_address));
+    end
+
+    // both B in turn
+    bready = 1;
+    while (!b_seen && waited < 100) begin
+      next_edge();
+      waited++;
+    end
+    first_response = bresp_seen;
+    bready = 0;
+    next_edge();
+    while (!bvalid_seen && waited < 100) begin
+      next_edge();
+      waited++;
+    end
+    bready = 1;
+    next_edge();
+    second_response = bresp_seen;
+    completed = b_seen && waited < 100;
+    if (!completed) begin
+      mmu_tb_model_pkg::fail($sformatf("control write to %h behind a write to %h not answered", second_address,
+                                       first_address));
+    end
+    bready = 0;
+    awvalid = 0;
+    wvalid = 0;
+    writes_done += 2;
+    write_busy = 0;
+  endtask
+
+  // the same for a read taken while the R of the read before it waits with rready low
+  task automatic read_behind(input bit [11:0] first_address, input bit [11:0] second_address, input int hold,
+                             output bit [33:0] first_answer, output bit [33:0] second_answer,
+                             output bit [33:0] held_answer, output bit completed);
+    int waited;
+    while (read_busy) begin
+      next_edge();
+    end
+    read_busy = 1;
+    completed = 0;
+    first_answer = 0;
+    second_answer = 0;
+    held_answer = 0;
+    waited = 0;
+    #(0.05);
+    araddr = first_address;
+    arvalid = 1;
+    rready = 0;
+
+    // first read, its R left waiting
+    do begin
+      next_edge();
+      waited++;
+      if (ar_seen) begin
+        arvalid = 0;
+      end
+    end while (!rvalid_seen && waited < 100);
+
+    // second read taken behind it
+    araddr = second_address;
+    arvalid = 1;
+    while (arvalid && waited < 100) begin
+      next_edge();
+      waited++;
+      if (ar_seen) begin
+        arvalid = 0;
+      end
+    end
+    repeat (hold) begin
+      next_edge();
+      waited++;
+    end
+    held_answer = {rdata_seen, rresp_seen};
+    if (!rvalid_seen) begin
+      mmu_tb_model_pkg::fail($sformatf("control read of %h: its R fell with rready low", first_address));
+    end
+
+    // both R in turn
+    rready = 1;
+    while (!r_seen && waited < 100) begin
+      next_edge();
+      waited++;
+    end
+    first_answer = {rdata_seen, rresp_seen};
+    rready = 0;
+    next_edge();
+    while (!rvalid_seen && waited < 100) begin
+      next_edge();
+      waited++;
+    end
+    rready = 1;
+    next_edge();
+    second_answer = {rdata_seen, rresp_seen};
+    completed = r_seen && waited < 100;
+    if (!completed) begin
+      mmu_tb_model_pkg::fail($sformatf("control read of %h behind a read of %h not answered", second_address,
+                                       first_address));
+    end
+    rready = 0;
+    arvalid = 0;
+    reads_done += 2;
+    read_busy = 0;
+  endtask
+
 endmodule
diff -ruN a/tb/mmu_tb_model.sv b/tb/mmu_tb_model.sv
--- a/tb/mmu_tb_model.sv
+++ b/tb/mmu_tb_model.sv
@@ -21,6 +21,20 @@
   localparam bit [1:0] SLVERR = 2'b10;
   localparam bit [1:0] DECERR = 2'b11;
 
+  function automatic string response_name(input bit [1:0] response);
+    case (response)
+      OKAY: return "OKAY";
+      2'b01: return "EXOKAY";
+      SLVERR: return "SLVERR";
+      default: return "DECERR";
+    endcase
+  endfunction
+
+  // control port response by offset: 0x04C and every offset above 0x058 hold no register
+  function automatic bit [1:0] control_response(input bit [11:0] address);
+    return address[11:2] == 10'h013 || address > 12'h05b ? SLVERR : OKAY;
+  endfunction
+
   // page status from the walk
   localparam bit [1:0] PAGE_VALID = 2'd0;
   localparam bit [1:0] PAGE_UNMAPPED = 2'd1;
