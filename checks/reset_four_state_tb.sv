`timescale 1ns/1ps

// slave-side inputs idle: no request, every response taken
`define SLAVE_INPUTS(p) \
  .p``awid('0), .p``awaddr('0), .p``awlen('0), .p``awsize('0), .p``awburst('0), .p``awuser('0), .p``awvalid(1'b0), \
  .p``wdata('0), .p``wstrb('0), .p``wlast(1'b0), .p``wvalid(1'b0), .p``bready(1'b1), \
  .p``arid('0), .p``araddr('0), .p``arlen('0), .p``arsize('0), .p``arburst('0), .p``aruser('0), .p``arvalid(1'b0), \
  .p``rready(1'b1)

// master-side inputs idle: every request taken, no response
`define MASTER_INPUTS(p) \
  .p``awready(1'b1), .p``wready(1'b1), .p``bid('0), .p``bresp('0), .p``bvalid(1'b0), .p``arready(1'b1), \
  .p``rid('0), .p``rdata('0), .p``rresp('0), .p``rlast(1'b0), .p``rvalid(1'b0)

`define EXPECT_KNOWN(name) \
  if ($isunknown(dut.name)) begin \
    unknown(`"name`", $sformatf("%b", dut.name)); \
  end

`define SLAVE_OUTPUTS(p) \
  `EXPECT_KNOWN(p``awready) `EXPECT_KNOWN(p``wready) `EXPECT_KNOWN(p``bvalid) \
  `EXPECT_KNOWN(p``arready) `EXPECT_KNOWN(p``rvalid) `EXPECT_KNOWN(p``rlast)

`define MASTER_OUTPUTS(p) \
  `EXPECT_KNOWN(p``awvalid) `EXPECT_KNOWN(p``wvalid) `EXPECT_KNOWN(p``wlast) \
  `EXPECT_KNOWN(p``arvalid) `EXPECT_KNOWN(p``bready) `EXPECT_KNOWN(p``rready)

// the fault details are data, qualified by stat_fault_valid, and are not judged
`define SLICE_OUTPUTS(s) \
  `EXPECT_KNOWN(s``walk_valid) `EXPECT_KNOWN(s``sd_scan_done) `EXPECT_KNOWN(s``sd_drained) \
  `EXPECT_KNOWN(s``stat_ready) `EXPECT_KNOWN(s``stat_ecc_error) `EXPECT_KNOWN(s``stat_fault_valid)

module reset_four_state_tb;

  localparam real PeriodNs = 0.938;
  localparam int ResetCycles = 8;

  logic clk = 1'b0;
  logic clk_div_phase = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int after_reset;
  int first_unknown [string];
  string last_value [string];

  always #(PeriodNs / 2) clk = ~clk;

  always @(posedge clk) begin
    clk_div_phase <= ~clk_div_phase;
    cycle <= cycle + 1;
  end

`ifdef RESET_TOP
  mmu_top dut (
    .clk(clk),
    .clk_div_phase(clk_div_phase),
    .rst_n(rst_n),
    .rst_ctl_n(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    `SLAVE_INPUTS(s0_axi_),
    `SLAVE_INPUTS(s1_axi_),
    `SLAVE_INPUTS(s2_axi_),
    `SLAVE_INPUTS(s3_axi_),
    `MASTER_INPUTS(m0_axi_),
    `MASTER_INPUTS(m1_axi_),
    `MASTER_INPUTS(m2_axi_),
    `MASTER_INPUTS(m3_axi_),
    .ctl_axi_awaddr('0),
    .ctl_axi_awvalid(1'b0),
    .ctl_axi_wdata('0),
    .ctl_axi_wstrb('0),
    .ctl_axi_wvalid(1'b0),
    .ctl_axi_bready(1'b1),
    .ctl_axi_araddr('0),
    .ctl_axi_arvalid(1'b0),
    .ctl_axi_rready(1'b1)
  );

  task automatic check_outputs();
    `SLAVE_OUTPUTS(s0_axi_)
    `SLAVE_OUTPUTS(s1_axi_)
    `SLAVE_OUTPUTS(s2_axi_)
    `SLAVE_OUTPUTS(s3_axi_)
    `MASTER_OUTPUTS(m0_axi_)
    `MASTER_OUTPUTS(m1_axi_)
    `MASTER_OUTPUTS(m2_axi_)
    `MASTER_OUTPUTS(m3_axi_)
    `EXPECT_KNOWN(ctl_axi_awready)
    `EXPECT_KNOWN(ctl_axi_wready)
    `EXPECT_KNOWN(ctl_axi_bvalid)
    `EXPECT_KNOWN(ctl_axi_bresp)
    `EXPECT_KNOWN(ctl_axi_arready)
    `EXPECT_KNOWN(ctl_axi_rvalid)
    `EXPECT_KNOWN(ctl_axi_rresp)
    `EXPECT_KNOWN(ctl_irq)
    `SLICE_OUTPUTS(u_slice0.)
    `SLICE_OUTPUTS(u_slice1.)
    `SLICE_OUTPUTS(u_slice2.)
    `SLICE_OUTPUTS(u_slice3.)
  endtask
`else
  mmu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    `SLAVE_INPUTS(s_axi_),
    `MASTER_INPUTS(m_axi_),
    .walk_ready(1'b1),
    .fill_valid(1'b0),
    .fill_pid('0),
    .fill_vpn('0),
    .fill_status('0),
    .fill_pfn('0),
    .fill_read('0),
    .fill_write('0),
    .fill_flip('0),
    .sd_req(1'b0),
    .sd_pid('0),
    .sd_first('0),
    .sd_last('0)
  );

  task automatic check_outputs();
    `SLAVE_OUTPUTS(s_axi_)
    `MASTER_OUTPUTS(m_axi_)
    `SLICE_OUTPUTS()
  endtask
`endif

  function automatic void unknown(string name, string value);
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = cycle;
    end
    last_value[name] = value;
  endfunction

  // rst_n is held low for exactly its minimum length, and every control output is read in its last cycle and in every cycle after it
  initial begin
    if (!$value$plusargs("after_reset=%d", after_reset) || after_reset <= 0) begin
      $fatal(1, "RESET FOUR-STATE FAIL: +after_reset=N, the cycles to watch after the reset, is missing");
    end
    repeat (ResetCycles) @(posedge clk);
    @(negedge clk);
    check_outputs();
    rst_n = 1'b1;
    repeat (after_reset) begin
      @(negedge clk);
      check_outputs();
    end

    if (first_unknown.size() == 0) begin
      $display("RESET FOUR-STATE PASS: no control output unknown in the %0d cycles after a reset of %0d cycles",
               after_reset, ResetCycles);
    end else begin
      foreach (first_unknown[name]) begin
        $display("FAIL %s is unknown from cycle %0d (last value %s)", name, first_unknown[name], last_value[name]);
      end
      $error("RESET FOUR-STATE FAIL: %0d control outputs unknown after the reset", first_unknown.size());
    end
    $finish;
  end

endmodule
