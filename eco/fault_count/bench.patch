diff -ruN a/tb/error_counter_proof.sby b/tb/error_counter_proof.sby
--- a/tb/error_counter_proof.sby
+++ b/tb/error_counter_proof.sby
@@ -0,0 +1,22 @@
+[tasks]
+prove
+cover
+
+[options]
+prove: mode prove
+cover: mode cover
+cover: depth 4
+multiclock on
+
+[engines]
+smtbmc z3
+
+[script]
+read_slang --top error_counter_proof mmu_top_error_counter.sv mmu_clock_gate.sv ICGx2_ASAP7_75t_R.sv error_counter_proof.sv
+prep -top error_counter_proof
+
+[files]
+rtl/mmu_top_error_counter.sv
+rtl/mmu_clock_gate.sv
+tb/models/ICGx2_ASAP7_75t_R.sv
+tb/error_counter_proof.sv
diff -ruN a/tb/error_counter_proof.sv b/tb/error_counter_proof.sv
--- a/tb/error_counter_proof.sv
+++ b/tb/error_counter_proof.sv
@@ -0,0 +1,76 @@
+module error_counter_proof (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       clear,
+  input logic [2:0] increment
+);
+
+  logic [31:0] value;
+
+  mmu_top_error_counter u_counter (
+    .clk(clk),
+    .rst_n(rst_n),
+    .scan_en(1'b0),
+    .clear(clear),
+    .increment(increment),
+    .value(value)
+  );
+
+  // inputs as a clk edge samples them, and the count before it
+  logic        sampled;
+  logic        last_rst_n;
+  logic        last_clear;
+  logic [2:0]  last_increment;
+  logic [31:0] last_value;
+  logic [63:0] total;
+
+  initial sampled = 1'b0;
+
+  always_ff @(posedge clk) begin
+    sampled <= 1'b1;
+    last_rst_n <= rst_n;
+    last_clear <= clear;
+    last_increment <= increment;
+    last_value <= value;
+  end
+
+  assign total = 64'(last_value) + 64'(last_increment);
+
+  always_comb begin
+    if (sampled) begin
+      if (!last_rst_n) begin
+        reset_clears: assert (value == 32'd0);
+      end else if (last_clear) begin
+        clear_keeps_events: assert (value == 32'(last_increment));
+      end else begin
+        counts_and_saturates: assert (value == (total > 64'hffff_ffff ? 32'hffff_ffff : total[31:0]));
+      end
+      reaches_saturation: cover (last_rst_n && !last_clear && last_value == 32'hffff_fffe && last_increment == 3'd4
+                                 && value == 32'hffff_ffff);
+    end
+  end
+
+  // clk starts low and the inputs change only at its rising edges, as registers launch them; formal_clock is the
+  // solver's own step
+  (* gclk *) logic formal_clock;
+  logic       first_step;
+  logic       previous_clk;
+  logic [4:0] previous_inputs;
+
+  initial first_step = 1'b1;
+
+  always @(posedge formal_clock) begin
+    first_step <= 1'b0;
+    previous_clk <= clk;
+    previous_inputs <= {rst_n, clear, increment};
+  end
+
+  always_comb begin
+    if (first_step) begin
+      assume (!clk);
+    end else if (!(clk && !previous_clk)) begin
+      assume ({rst_n, clear, increment} == previous_inputs);
+    end
+  end
+
+endmodule
diff -ruN a/tb/fault_count_checks.sv b/tb/fault_count_checks.sv
--- a/tb/fault_count_checks.sv
+++ b/tb/fault_count_checks.sv
@@ -0,0 +1,206 @@
+// bound into the top by the project's own bench runs, as the lookup checks are, since sign-off's bench may not
+// reach inside the design
+module mmu_tb_fault_count_checks (
+  input logic        clk,
+  input logic        ctl_clk,
+  input logic        rst_n,
+  input logic        ctl_reset_n,
+  input logic [3:0]  fault_pulses,
+  input logic [11:0] awaddr,
+  input logic        awvalid,
+  input logic        awready,
+  input logic [3:0]  wstrb,
+  input logic        wvalid,
+  input logic        wready,
+  input logic        bvalid,
+  input logic [11:0] araddr,
+  input logic        arvalid,
+  input logic        arready,
+  input logic [31:0] rdata,
+  input logic        rvalid,
+  input logic        rready
+);
+
+  localparam bit [9:0] FAULT_COUNT_WORD = 10'h00f;
+
+  typedef struct {
+    longint first_edge;
+    longint base;
+  } epoch_t;
+
+  // edges numbered as the bench numbers them; the number of a rising edge is read at that edge, half a period
+  // after the bench changed it
+  longint rise = 0;
+  longint total = 0;
+  longint totals [longint];
+  int sampled [longint];
+  epoch_t epochs [$];
+  bit [1:0] reset_history = 2'b11;
+  bit control_was_ready = 0;
+  longint control_ready_edge = -1;
+  int unsigned clears = 0;
+  bit [11:0] write_addresses [$];
+  bit [3:0] write_strobes [$];
+  bit [11:0] read_addresses [$];
+  bit read_open = 0;
+  bit control_reset_seen = 0;
+
+  function automatic void fail(input string message);
+    mmu_tb_model_pkg::fail(message);
+  endfunction
+
+  initial begin
+    mmu_tb_model_pkg::fault_checks_bound = 1;
+    epochs.push_back('{first_edge: 0, base: 0});
+  end
+
+  // the count of the faults sampled from the epoch of the last clear or core reset to edge last
+  function automatic longint count_to(input longint last);
+    for (int i = epochs.size() - 1; i >= 0; i--) begin
+      if (epochs[i].first_edge <= last) begin
+        return totals[last] - epochs[i].base > 64'hffff_ffff ? 64'hffff_ffff : totals[last] - epochs[i].base;
+      end
+    end
+    fail($sformatf("bench: no count known at edge %0d", last));
+    return 0;
+  endfunction
+
+  always @(posedge clk) begin
+    rise = longint'(mmu_tb_model_pkg::cycle);
+  end
+
+  // pulses that the coming rising edge samples
+  always @(negedge clk) begin
+    longint coming;
+    int pulses;
+    bit in_reset;
+    coming = rise + 1;
+    pulses = 0;
+
+    // the core logic is in reset at the second edge after one that sampled rst_n low
+    in_reset = reset_history[1];
+    reset_history = {reset_history[0], rst_n !== 1'b1};
+    if (!in_reset) begin
+      if ($isunknown(fault_pulses)) begin
+        fail("a slice's stat_fault_valid is unknown out of reset");
+      end
+      pulses = $countones(fault_pulses);
+    end
+    total += pulses;
+    totals[coming] = total;
+    sampled[coming] = pulses;
+    if (in_reset) begin
+      epochs.delete();
+      epochs.push_back('{first_edge: coming + 1, base: total});
+    end
+    while (epochs.size() > 1 && epochs[1].first_edge < coming - 8) begin
+      void'(epochs.pop_front());
+    end
+    if (totals.exists(coming - 64)) begin
+      totals.delete(coming - 64);
+      sampled.delete(coming - 64);
+    end
+
+    // cases met
+    if (pulses == 4) begin
+      mmu_tb_model_pkg::fault_edges_of_four++;
+    end
+    if (ctl_reset_n === 1'b1 && !control_was_ready) begin
+      control_ready_edge = rise;
+    end
+    control_was_ready = ctl_reset_n === 1'b1;
+    if (pulses > 0 && coming - control_ready_edge <= 2) begin
+      mmu_tb_model_pkg::faults_after_control_reset += pulses;
+    end
+  end
+
+  // control port transfers at the AXI4-Lite edges
+  always @(posedge ctl_clk) begin
+    longint now;
+    longint raised;
+    bit [11:0] address;
+    bit [3:0] strobe;
+    longint expected;
+    now = longint'(mmu_tb_model_pkg::cycle);
+    raised = now - 2;
+    // a random start state is judged only once the control reset has acted
+    if (ctl_reset_n !== 1'b1 || !control_reset_seen) begin
+      control_reset_seen |= ctl_reset_n !== 1'b1;
+      write_addresses.delete();
+      write_strobes.delete();
+      read_addresses.delete();
+      read_open = 0;
+    end else begin
+
+      // a write is made at the edge after its address and data were taken, once no B waits, and a clear acts on
+      // the count at the next clk edge, whether its B rises or a control reset acting from this edge keeps it low
+      if (write_addresses.size() > 0 && write_strobes.size() > 0 && bvalid !== 1'b1) begin
+        address = write_addresses.pop_front();
+        strobe = write_strobes.pop_front();
+        if (address[11:2] == FAULT_COUNT_WORD && strobe != 0) begin
+          epochs.push_back('{first_edge: now, base: totals[now - 1]});
+          clears++;
+          if (sampled[now] > 0) begin
+            mmu_tb_model_pkg::fault_clears_meeting++;
+          end
+        end
+      end
+
+      // a read is made where its rvalid rises, and holds the faults sampled up to two edges before
+      if (rvalid === 1'b1 && !read_open) begin
+        if (read_addresses.size() == 0) begin
+          fail("bench: a control read response with no read taken");
+        end else begin
+          address = read_addresses.pop_front();
+          if (address[11:2] == FAULT_COUNT_WORD) begin
+            expected = count_to(raised - 2);
+            mmu_tb_model_pkg::fault_count_reads++;
+            if (rdata !== 32'(expected)) begin
+              fail($sformatf("FAULT_COUNT reads %0d with rvalid raised at edge %0d, the pulses to edge %0d give %0d",
+                             rdata, raised, raised - 2, expected));
+            end
+          end
+        end
+      end
+      read_open = rvalid === 1'b1 && rready !== 1'b1;
+
+      if (awvalid === 1'b1 && awready === 1'b1) begin
+        write_addresses.push_back(awaddr);
+      end
+      if (wvalid === 1'b1 && wready === 1'b1) begin
+        write_strobes.push_back(wstrb);
+      end
+      if (arvalid === 1'b1 && arready === 1'b1) begin
+        read_addresses.push_back(araddr);
+      end
+    end
+  end
+
+  final begin
+    $display("- %m: %0d reads checked, %0d clears (%0d met faults), %0d edges of four faults, %0d after control resets",
+             mmu_tb_model_pkg::fault_count_reads, clears, mmu_tb_model_pkg::fault_clears_meeting,
+             mmu_tb_model_pkg::fault_edges_of_four, mmu_tb_model_pkg::faults_after_control_reset);
+  end
+
+endmodule
+
+bind mmu_top mmu_tb_fault_count_checks u_tb_fault_count_checks (
+  .clk(clk),
+  .ctl_clk(ctl_clk),
+  .rst_n(rst_n),
+  .ctl_reset_n(ctl_rst_n),
+  .fault_pulses(stat_fault_valid),
+  .awaddr(ctl_axi_awaddr),
+  .awvalid(ctl_axi_awvalid),
+  .awready(ctl_axi_awready),
+  .wstrb(ctl_axi_wstrb),
+  .wvalid(ctl_axi_wvalid),
+  .wready(ctl_axi_wready),
+  .bvalid(ctl_axi_bvalid),
+  .araddr(ctl_axi_araddr),
+  .arvalid(ctl_axi_arvalid),
+  .arready(ctl_axi_arready),
+  .rdata(ctl_axi_rdata),
+  .rvalid(ctl_axi_rvalid),
+  .rready(ctl_axi_rready)
+);
diff -ruN a/tb/files.f b/tb/files.f
--- a/tb/files.f
+++ b/tb/files.f
@@ -36,6 +36,7 @@
 tb/mmu_tb_model.sv
 tb/mmu_tb_scoreboard.sv
 tb/slice_checks.sv
+tb/fault_count_checks.sv
 tb/mmu_tb_axi_if.sv
 tb/mmu_tb_cluster.sv
 tb/mmu_tb_fabric.sv
diff -ruN a/tb/mmu_tb.sv b/tb/mmu_tb.sv
--- a/tb/mmu_tb.sv
+++ b/tb/mmu_tb.sv
@@ -45,6 +45,7 @@
   localparam bit [11:0] REG_WAY_ERRORS = 12'h030;
   localparam bit [11:0] REG_TABLE_CORRECTED = 12'h034;
   localparam bit [11:0] REG_TABLE_UNCORRECTABLE = 12'h038;
+  localparam bit [11:0] REG_FAULT_COUNT = 12'h03c;
   localparam bit [11:0] REG_FAULT_INFO = 12'h040;
   localparam bit [11:0] REG_FAULT_ADDR = 12'h044;
   localparam bit [11:0] REG_FAULT_ADDR_HI = 12'h048;
@@ -110,6 +111,19 @@
   bit [63:0] seed;
   bit lost_writes_allowed;
 
+  // faults answered on the west ports at the last core reset or clear of FAULT_COUNT
+  int fault_count_base = 0;
+
+  // control port writes made and responses raised
+  int writes_made = 0;
+  longint write_made_edge = -1;
+  bit write_address_held = 0;
+  bit write_data_held = 0;
+  int write_responses = 0;
+  longint read_response_edge = -1;
+  bit write_response_open = 0;
+  bit read_response_open = 0;
+
   mmu_top dut (
     .clk(clk),
     .clk_div_phase(clk_div_phase),
@@ -289,6 +303,50 @@
     mmu_tb_model_pkg::fail(message);
   endfunction
 
+  function automatic int faults_answered();
+    int total;
+    total = 0;
+    foreach (mmu_tb_scoreboard_pkg::boards[slice]) begin
+      total += mmu_tb_scoreboard_pkg::boards[slice].faults_checked;
+    end
+    return total;
+  endfunction
+
+  // a core reset sets FAULT_COUNT to 0
+  always @(posedge clk) begin
+    if (core_flush && mmu_tb_scoreboard_pkg::started) begin
+      fault_count_base = faults_answered();
+    end
+  end
+
+  // a write is made at the AXI4-Lite edge after its address and data have been taken, once no B waits, unless the
+  // control logic is in reset there; its B rises at that edge, unless the reset acts from it
+  always @(posedge clk) begin
+    if (ctl_edge) begin
+      if (ctl_quiet) begin
+        write_address_held = 0;
+        write_data_held = 0;
+      end else begin
+        if (write_address_held && write_data_held && ctl_axi_bvalid !== 1'b1) begin
+          writes_made++;
+          write_made_edge = edge_number;
+          write_address_held = 0;
+          write_data_held = 0;
+        end
+        write_address_held |= ctl_axi_awvalid === 1'b1 && ctl_axi_awready === 1'b1;
+        write_data_held |= ctl_axi_wvalid === 1'b1 && ctl_axi_wready === 1'b1;
+      end
+      if (ctl_axi_bvalid === 1'b1 && !write_response_open) begin
+        write_responses++;
+      end
+      if (ctl_axi_rvalid === 1'b1 && !read_response_open) begin
+        read_response_edge = edge_number - 2;
+      end
+      write_response_open = ctl_axi_bvalid === 1'b1 && ctl_axi_bready !== 1'b1;
+      read_response_open = ctl_axi_rvalid === 1'b1 && ctl_axi_rready !== 1'b1;
+    end
+  end
+
 
   // the sequencer acts 50 ps after an edge, so that it never meets the port models in one time step
   task automatic next_cycle();
@@ -589,6 +647,8 @@
       reg_expect(REG_TABLE_CORRECTED, 0, 32'hffff_ffff, "TABLE_CORRECTED with no error injected");
       reg_expect(REG_TABLE_UNCORRECTABLE, 0, 32'hffff_ffff, "TABLE_UNCORRECTABLE with no error injected");
     end
+    reg_expect(REG_FAULT_COUNT, faults_answered() - fault_count_base, 32'hffff_ffff,
+               "FAULT_COUNT against the faults answered since the last core reset or clear");
     reads = 0;
     writes = 0;
     faults = 0;
@@ -892,7 +952,7 @@
     reg_expect(REG_INJECT_LO, 0, 32'hffff_ffff, "INJECT_LO after reset");
     reg_expect(REG_INJECT_HI, 0, 32'hffff_ffff, "INJECT_HI after reset");
     reg_expect(REG_INJECT_CTRL, 0, 32'hffff_ffff, "INJECT_CTRL after reset");
-    reg_expect(12'h03c, 0, 32'hffff_ffff, "unused address 03c");
+    reg_expect(REG_FAULT_COUNT, 0, 32'hffff_ffff, "FAULT_COUNT after reset");
     reg_expect(12'h04c, 0, 32'hffff_ffff, "unused address 04c");
     reg_expect(12'h05c, 0, 32'hffff_ffff, "unused address 05c");
     reg_expect(12'h800, 0, 32'hffff_ffff, "unused address 800");
@@ -2569,6 +2629,420 @@
     finish_run(250, 250, 150);
   endtask
 
+  // FAULT_COUNT: sandbox 20 has page 0 read-write, 1 read-only, 2 write-only, 3 with an invalid leaf entry and 5
+  // with a double error in its leaf word; its region 1 has no directory entry
+  localparam bit [5:0] COUNT_PID = 6'd20;
+
+  // requests whose faults the count must hold, and the count before the first of them
+  transaction_t counted [$];
+  int counted_base;
+
+  function automatic transaction_t send_counted(input int slice, input bit write, input bit [3:0] id,
+                                                input bit [12:0] vpn);
+    transaction_t item;
+    item = send(slice, write, id, COUNT_PID, vpn, 0);
+    counted.push_back(item);
+    return item;
+  endfunction
+
+  function automatic bit faulted(input transaction_t item);
+    return item.accepted && !item.translated;
+  endfunction
+
+  // from a point where no fault is in flight
+  function automatic void count_from_here();
+    counted.delete();
+    counted_base = faults_answered() - fault_count_base;
+  endfunction
+
+  function automatic void clear_known();
+    fault_count_base = faults_answered();
+    count_from_here();
+  endfunction
+
+  // a read whose rvalid rose at edge R holds the faults sampled up to edge R - 2, so at least those answered by
+  // then and at most those accepted before
+  task automatic check_count(input string what);
+    bit [31:0] value;
+    int low;
+    int high;
+    reg_read(REG_FAULT_COUNT, value);
+    low = counted_base;
+    high = counted_base;
+    foreach (counted[i]) begin
+      if (faulted(counted[i]) && counted[i].done && counted[i].done_edge <= read_response_edge - 2) begin
+        low++;
+      end
+      if (faulted(counted[i]) && counted[i].accept_edge <= read_response_edge - 3) begin
+        high++;
+      end
+    end
+    if (longint'(value) < low || longint'(value) > high) begin
+      fail(low == high ? $sformatf("%s: FAULT_COUNT reads %0d, expected %0d", what, value, low)
+                       : $sformatf("%s: FAULT_COUNT reads %0d, expected %0d to %0d", what, value, low, high));
+    end
+  endtask
+
+  // a stream from every slice, three requests in four faulting
+  function automatic void fault_streams(input int length);
+    for (int slice = 0; slice < 4; slice++) begin
+      for (int i = 0; i < length; i++) begin
+        void'(send_counted(slice, i % 2, 4'(i % 8), i % 4 == 3 ? 13'd0 : i % 2 == 1 ? 13'd1 : 13'd2));
+      end
+    end
+  endfunction
+
+  // faults of each slice alone, of every set of slices in one cycle, and in streams beside translated requests
+  task automatic count_every_slice();
+    transaction_t item;
+    for (int slice = 0; slice < 4; slice++) begin
+      item = send_counted(slice, 1, 1, 13'd1);
+      wait_done(item);
+      check_count($sformatf("a write to a read-only page from slice %0d", slice));
+      item = send_counted(slice, 0, 1, 13'd3);
+      wait_done(item);
+      check_count($sformatf("a read of an unmapped page from slice %0d", slice));
+      item = send_counted(slice, slice % 2, 1, 13'd256);
+      wait_done(item);
+      check_count($sformatf("a request to a region without a directory entry from slice %0d", slice));
+    end
+    item = send_counted(2, 0, 2, 13'd5);
+    wait_done(item);
+    check_count("a read of a page with a double error");
+
+    for (int set = 3; set < 16; set++) begin
+      if ($countones(set) >= 2) begin
+        for (int slice = 0; slice < 4; slice++) begin
+          if (set[slice]) begin
+            void'(send_counted(slice, 1, 3, 13'd1));
+          end
+        end
+        wait_idle("writes to a read-only page from several slices in one cycle");
+        check_count($sformatf("writes to a read-only page from slices %b in one cycle", 4'(set)));
+      end
+    end
+
+    // one walk answers all four slices in the same cycle
+    for (int slice = 0; slice < 4; slice++) begin
+      void'(send_counted(slice, 0, 4, 13'd3));
+    end
+    wait_idle("reads of an unmapped page from four slices");
+    check_count("reads of an unmapped page from four slices, answered by one walk");
+
+    fault_streams(32);
+    wait_edges(24);
+    check_count("FAULT_COUNT read while four slices fault");
+    wait_idle("streams of faults from four slices");
+    check_count("streams of faults from four slices");
+  endtask
+
+  // a clear acts on any nonzero strobe and on FAULT_COUNT alone
+  task automatic clear_count_alone();
+    transaction_t item;
+    bit [31:0] fault_log;
+    reg_read(REG_FAULT_INFO, fault_log);
+    if (!fault_log[0]) begin
+      fail("bench: the fault log holds no fault after the counted faults");
+    end
+    reg_write(REG_FAULT_COUNT, 32'h1234_5678, 4'b0010);
+    clear_known();
+    check_count("FAULT_COUNT after its clear with strobe 0010");
+    reg_expect(REG_FAULT_INFO, fault_log, 32'hffff_ffff, "FAULT_INFO after FAULT_COUNT was cleared");
+    item = send_counted(1, 1, 1, 13'd1);
+    wait_done(item);
+    reg_write(REG_FAULT_INFO, 0);
+    reg_write(REG_WAY_ERRORS, 0);
+    reg_write(REG_TABLE_CORRECTED, 0);
+    reg_write(REG_TABLE_UNCORRECTABLE, 0);
+    reg_expect(REG_FAULT_INFO, 0, 32'h1, "FAULT_INFO after its clear");
+    check_count("FAULT_COUNT after the other counters and the fault log were cleared");
+    reg_write(REG_FAULT_COUNT, 0, 4'b1000);
+    clear_known();
+    check_count("FAULT_COUNT after its clear with strobe 1000");
+  endtask
+
+  // four slices fault in one cycle, swept over a clear written at a fixed point: the count keeps the faults
+  // sampled at the edge at which the clear's bvalid rises, and the fault log only those sampled after it, so the
+  // count must keep them from exactly one offset earlier than the log
+  task automatic clear_against_faults();
+    transaction_t items [$];
+    transaction_t item;
+    bit [31:0] value;
+    bit [11:0] register;
+    longint start;
+    int first_kept [2];
+    bit kept;
+    first_kept = '{-1, -1};
+    for (int counter = 0; counter < 2; counter++) begin
+      register = counter == 0 ? REG_FAULT_COUNT : REG_FAULT_INFO;
+      for (int offset = 0; offset < 20; offset++) begin
+        // the log holds an older fault, so that a fault before the clear does not enter it
+        item = send(0, 1, 9, COUNT_PID, 13'd1, 0);
+        wait_done(item);
+        wait_edges(12);
+        do begin
+          next_cycle();
+        end while (!on_phase(last_rise));
+        start = edge_number;
+        for (int slice = 0; slice < 4; slice++) begin
+          item = mmu_tb_scoreboard_pkg::make_transaction(slice, 1, 10, COUNT_PID, {13'd1, 21'h40}, 0);
+          item.not_before = start + offset;
+          boards[slice].queue(item);
+          items.push_back(item);
+        end
+        wait_edges(8);
+        reg_write(register, 0);
+        wait_all(items, $sformatf("four faults in one cycle around a clear, offset %0d", offset));
+        wait_edges(8);
+        reg_read(register, value);
+        if (counter == 0) begin
+          if (value != 0 && value != 4) begin
+            fail($sformatf("four faults of one cycle around a clear of FAULT_COUNT, offset %0d: it reads %0d",
+                           offset, value));
+          end
+          kept = value == 4;
+        end else begin
+          kept = value[0];
+          if (kept && value[13:0] != {COUNT_PID, 2'd0, 2'd0, 1'b1, 2'd1, 1'b1}) begin
+            fail($sformatf("four faults of one cycle around a clear of FAULT_INFO, offset %0d: it reads %h", offset,
+                           value));
+          end
+        end
+        if (kept && first_kept[counter] < 0) begin
+          first_kept[counter] = offset;
+        end
+        if (!kept && first_kept[counter] >= 0) begin
+          fail($sformatf("a clear of %s written %0d cycles after four faults lost them, and kept them at %0d",
+                         counter == 0 ? "FAULT_COUNT" : "FAULT_INFO", offset, first_kept[counter]));
+        end
+      end
+    end
+    if (first_kept[0] <= 0 || first_kept[1] <= 0) begin
+      fail("the faults against a clear were all on one side of it; the sweep must be moved");
+    end else if (first_kept[1] != first_kept[0] + 1) begin
+      fail($sformatf({"FAULT_COUNT kept four faults of one cycle against its clear from offset %0d, the fault log",
+                      " from offset %0d; the count must keep those sampled one edge earlier"}, first_kept[0],
+                     first_kept[1]));
+    end
+    reg_write(REG_FAULT_COUNT, 0);
+    clear_known();
+  endtask
+
+  // a clear written while four slices fault keeps the faults accepted after its bvalid rose and loses those
+  // answered before
+  task automatic clear_in_traffic();
+    bit [31:0] value;
+    longint clear_edge;
+    int low;
+    int high;
+    int all;
+    count_from_here();
+    fault_streams(40);
+    wait_edges(20);
+    reg_write(REG_FAULT_COUNT, 0);
+    clear_edge = write_made_edge;
+    wait_idle("streams of faults around a clear");
+    wait_edges(4);
+    reg_read(REG_FAULT_COUNT, value);
+    low = 0;
+    high = 0;
+    all = 0;
+    foreach (counted[i]) begin
+      if (faulted(counted[i])) begin
+        all++;
+        if (counted[i].accept_edge >= clear_edge) begin
+          low++;
+        end
+        if (counted[i].done_edge >= clear_edge) begin
+          high++;
+        end
+      end
+    end
+    if (low == 0 || high == all) begin
+      fail("bench: the clear was not written inside the streams of faults; it must be moved");
+    end
+    if (longint'(value) < low || longint'(value) > high) begin
+      fail($sformatf("a clear in streams of faults: FAULT_COUNT reads %0d, expected %0d to %0d", value, low, high));
+    end
+    reg_write(REG_FAULT_COUNT, 0);
+    clear_known();
+  endtask
+
+  // a control reset swept over a clear of the count: the clear acts exactly when its write has been made, B or
+  // no B, and a read in the first cycle after the reset sees it only if the write was made first; the sweep
+  // must meet a write that the reset stops, one made with its B kept low, and one whose B rises
+  int clears_stopped = 0;
+  int clears_without_response = 0;
+  int clears_with_response = 0;
+
+  task automatic control_reset_during_clear(input int offset, input int order);
+    transaction_t item;
+    bit completed;
+    bit [31:0] value;
+    bit [31:0] expected;
+    int made;
+    int responses;
+    int earlier_count;
+    bit cleared;
+    item = send_counted((offset + 8) % 4, 1, 5, 13'd1);
+    wait_done(item);
+    wait_edges(6);
+    earlier_count = faults_answered() - fault_count_base;
+    made = writes_made;
+    responses = write_responses;
+    lost_writes_allowed = 1;
+    fork
+      begin
+        wait_edges(offset < 0 ? -offset : 0);
+        u_control.write(REG_FAULT_COUNT, 0, 4'hf, order, completed);
+      end
+      begin
+        wait_edges(offset > 0 ? offset : 0);
+        assert_control_reset();
+        wait_edges(8 + order % 2);
+        release_control_reset();
+        reg_read(REG_FAULT_COUNT, value);
+      end
+    join
+    lost_writes_allowed = 0;
+    cleared = writes_made > made;
+    if (!cleared) begin
+      clears_stopped++;
+    end else if (write_responses > responses) begin
+      clears_with_response++;
+    end else begin
+      clears_without_response++;
+    end
+    expected = cleared && write_made_edge < read_response_edge ? 0 : earlier_count;
+    if (value !== expected) begin
+      fail($sformatf({"FAULT_COUNT reads %0d in the first cycle after a control reset %0d cycles into its clear",
+                      " (order %0d), expected %0d (%s)"}, value, offset, order, expected, cleared
+                     ? $sformatf("the write was made at edge %0d, %s, and the read at %0d", write_made_edge,
+                                 write_responses > responses ? "with its B" : "its B kept low", read_response_edge)
+                     : "the write was stopped"));
+    end
+    wait_edges(8);
+    if (cleared) begin
+      clear_known();
+    end else begin
+      count_from_here();
+    end
+    check_count($sformatf("FAULT_COUNT after a control reset %0d cycles into its clear", offset));
+  endtask
+
+  // a control reset in the middle of four fault streams: the count goes on through it
+  task automatic control_reset_in_traffic();
+    count_from_here();
+    fault_streams(64);
+    wait_edges(16);
+    assert_control_reset();
+    wait_edges(8);
+    release_control_reset();
+    check_count("FAULT_COUNT in the first cycle after a control reset in mid-traffic");
+    wait_idle("streams of faults through a control reset");
+    check_count("streams of faults through a control reset");
+    if (moved_in_control_reset <= 0) begin
+      fail("bench: no request was accepted while the control domain was in reset; the reset must be moved");
+    end
+  endtask
+
+  // four faults of one cycle swept over the end of a control reset, so that some of them are sampled in the first
+  // cycle after it
+  task automatic faults_at_control_release(input int offset);
+    transaction_t item;
+    longint start;
+    count_from_here();
+    do begin
+      next_cycle();
+    end while (!on_phase(last_rise));
+    start = edge_number;
+    for (int slice = 0; slice < 4; slice++) begin
+      item = mmu_tb_scoreboard_pkg::make_transaction(slice, 1, 12, COUNT_PID, {13'd1, 21'h40}, 0);
+      item.not_before = start + 8 + offset;
+      boards[slice].queue(item);
+      counted.push_back(item);
+    end
+    assert_control_reset();
+    wait_edges(8);
+    release_control_reset();
+    check_count($sformatf("FAULT_COUNT just after a control reset, four faults sent %0d cycles from its end", offset));
+    wait_idle("four faults around the end of a control reset");
+    check_count($sformatf("four faults sent %0d cycles from the end of a control reset", offset));
+  endtask
+
+  // a core reset in the middle of four fault streams sets the count to 0; the requests still waiting on the ports
+  // are taken after the way clear, and fault on the cleared tables as soon as walks resume
+  task automatic core_reset_in_traffic();
+    count_from_here();
+    fault_streams(48);
+    wait_edges(12);
+    check_count("FAULT_COUNT read in mid-traffic before a core reset");
+    lost_writes_allowed = 1;
+    assert_core_reset();
+    wait_edges(8);
+    release_core_reset();
+    reg_expect(REG_FAULT_COUNT, 0, 32'hffff_ffff, "FAULT_COUNT in the first cycle after a core reset");
+    lost_writes_allowed = 0;
+    for (int slice = 0; slice < 4; slice++) begin
+      void'(send(slice, 0, 6, COUNT_PID, 13'd0, 0));
+      void'(send(slice, 1, 6, COUNT_PID, 13'd256, 0));
+    end
+    wait_tables_ready();
+    wait_idle("requests that fault on the tables cleared by a core reset");
+    wait_edges(4);
+    if (faults_answered() - fault_count_base < 8) begin
+      fail("bench: fewer than eight faults were answered after the core reset");
+    end
+    reg_expect(REG_FAULT_COUNT, faults_answered() - fault_count_base, 32'hffff_ffff,
+               "FAULT_COUNT after the faults that followed a core reset");
+  endtask
+
+  task automatic test_fault_count();
+    set_directory(COUNT_PID, 0, 1, 25, 0);
+    map_page(COUNT_PID, 13'd0, 13'd2500);
+    map_page(COUNT_PID, 13'd1, 13'd2501, 1, 0);
+    map_page(COUNT_PID, 13'd2, 13'd2502, 0, 1);
+    map_page(COUNT_PID, 13'd3, 13'd2503, 1, 1, 0);
+    map_page(COUNT_PID, 13'd5, 13'd2505, 1, 1, 1, 39'h0_0000_0600);
+    for (int slice = 0; slice < 4; slice++) begin
+      void'(send(slice, 0, 0, COUNT_PID, 13'd0));
+      void'(send(slice, 0, 0, COUNT_PID, 13'd1));
+      void'(send(slice, 1, 0, COUNT_PID, 13'd2));
+    end
+    wait_idle("fault_count warm-up");
+    count_from_here();
+    check_count("FAULT_COUNT before any fault");
+
+    count_every_slice();
+    clear_count_alone();
+    clear_against_faults();
+    clear_in_traffic();
+    for (int offset = -6; offset < 24; offset++) begin
+      for (int order = 0; order < (offset >= -4 && offset < 4 ? 3 : 1); order++) begin
+        control_reset_during_clear(offset, offset >= -4 && offset < 4 ? order : (offset + 6) % 3);
+      end
+    end
+    if (clears_stopped == 0 || clears_without_response == 0 || clears_with_response == 0) begin
+      fail($sformatf({"control resets swept over a clear stopped %0d writes, kept the B of %0d low and followed",
+                      " %0d; the sweep must be moved"}, clears_stopped, clears_without_response, clears_with_response));
+    end
+    control_reset_in_traffic();
+    for (int offset = -4; offset < 6; offset++) begin
+      faults_at_control_release(offset);
+    end
+    core_reset_in_traffic();
+
+    // the cycle checks that the project's own runs bind into the top must have met every case
+    if (mmu_tb_model_pkg::fault_checks_bound && (mmu_tb_model_pkg::fault_clears_meeting == 0
+        || mmu_tb_model_pkg::fault_edges_of_four == 0 || mmu_tb_model_pkg::faults_after_control_reset == 0)) begin
+      fail($sformatf({"the fault count checks met %0d clears against faults, %0d edges of four faults and %0d",
+                      " faults in the first cycle after a control reset; every case must be met"},
+                     mmu_tb_model_pkg::fault_clears_meeting, mmu_tb_model_pkg::fault_edges_of_four,
+                     mmu_tb_model_pkg::faults_after_control_reset));
+    end
+    finish_run(300, 300, 400);
+  endtask
+
   initial begin
     int unsigned seed_value;
     lost_writes_allowed = 0;
@@ -2596,6 +3070,7 @@
       "shared_tables": test_shared_tables();
       "ordering": test_ordering();
       "replacement": test_replacement();
+      "fault_count": test_fault_count();
       default: begin
         fail($sformatf("no test named %s", test_name));
         finish_run(0, 0, 0);
diff -ruN a/tb/mmu_tb_model.sv b/tb/mmu_tb_model.sv
--- a/tb/mmu_tb_model.sv
+++ b/tb/mmu_tb_model.sv
@@ -4,6 +4,13 @@
   longint unsigned cycle = 0;
   int unsigned error_count = 0;
 
+  // cases met by the fault count checks, which only the project's own runs bind into the top
+  bit fault_checks_bound = 0;
+  int unsigned fault_count_reads = 0;
+  int unsigned fault_clears_meeting = 0;
+  int unsigned fault_edges_of_four = 0;
+  int unsigned faults_after_control_reset = 0;
+
   function automatic void fail(input string message);
     error_count++;
     $error("cycle %0d: %s", cycle, message);
