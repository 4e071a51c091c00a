`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 20;
`else
  localparam int Chains = 4;
`endif
  localparam int PatternBits = 96;
  localparam real PeriodNs = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  always #(PeriodNs / 2) clk = ~clk;

  // functional inputs stay open, since a shifting flip-flop never reads its D pin
`ifdef SCAN_TOP
  mmu_top dut (
    .clk(clk),
    .clk_div_phase(1'b0),
    .rst_n(1'b1),
    .rst_ctl_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mmu_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int scan_flops;
  int last_cycle;
  bit pattern [Chains][];
  int length [Chains];
  int matched [Chains];
  int inverted [Chains];
  string fault [Chains];

  // each chain gets its own sequence, so that two chains swapped or joined show up as faults
  function automatic void make_patterns();
    for (int chain = 0; chain < Chains; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ (16'(chain) * 16'h3b5);
      pattern[chain] = new[last_cycle + 1];
      for (int cycle = 0; cycle <= last_cycle; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // cycle k: scan_in holds pattern[k] up to edge k, and scan_out is read at the falling edge after it;
  // after edge k the last flip-flop of a chain of length L holds pattern[k - L + 1], inverted once per flip-flop
  function automatic bit chain_done(int chain);
    return fault[chain] != "" || matched[chain] + inverted[chain] >= PatternBits;
  endfunction

  task automatic judge(int chain, int cycle);
    logic seen = scan_out[chain];
    bit expected;
    if (chain_done(chain)) begin
      return;
    end
    if (length[chain] == 0) begin
      if ($isunknown(seen)) begin
        return;
      end
      length[chain] = cycle;
    end
    if ($isunknown(seen)) begin
      fault[chain] = $sformatf("scan_out[%0d] went unknown at cycle %0d, %0d cycles after it first showed a value",
                               chain, cycle, cycle - length[chain]);
      return;
    end
    expected = pattern[chain][cycle - length[chain] + 1] ^ length[chain][0];
    if (seen === expected) begin
      matched[chain]++;
    end else if (seen === !expected) begin
      inverted[chain]++;
    end
    if (matched[chain] > 0 && inverted[chain] > 0) begin
      fault[chain] = $sformatf("scan_out[%0d] does not show the pattern of scan_in[%0d] after %0d cycles",
                               chain, chain, length[chain]);
    end
  endtask

  initial begin
    bit all_done;
    int total;
    int faults;

    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "SCAN SHIFT FAIL: +scan_flops=N, the netlist's count of scan flip-flops, is missing");
    end
    if (scan_flops <= 0) begin
      $fatal(1, "SCAN SHIFT FAIL: the netlist has no scan flip-flop");
    end
    // no chain can be longer than all scan flip-flops together
    last_cycle = scan_flops + PatternBits;
    make_patterns();
    foreach (length[chain]) begin
      length[chain] = 0;
      matched[chain] = 0;
      inverted[chain] = 0;
      fault[chain] = "";
    end

    for (int cycle = 1; cycle <= last_cycle; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      all_done = 1'b1;
      for (int chain = 0; chain < Chains; chain++) begin
        judge(chain, cycle);
        all_done &= chain_done(chain);
      end
      if (all_done) begin
        break;
      end
    end

    total = 0;
    faults = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (fault[chain] == "" && length[chain] == 0) begin
        fault[chain] = $sformatf("scan_out[%0d] stayed unknown for %0d cycles", chain, last_cycle);
      end else if (fault[chain] == "" && inverted[chain] > 0) begin
        fault[chain] = $sformatf("scan_out[%0d] shows the pattern with the wrong polarity for a chain of %0d inverting flip-flops",
                                 chain, length[chain]);
      end else if (fault[chain] == "" && matched[chain] < PatternBits) begin
        fault[chain] = $sformatf("scan_out[%0d] showed only %0d of %0d pattern bits", chain, matched[chain], PatternBits);
      end
      if (fault[chain] != "") begin
        $display("FAIL chain %0d: %s", chain, fault[chain]);
        faults++;
      end else begin
        $display("pass chain %0d: %0d flip-flops, %0d pattern bits seen after %0d cycles", chain, length[chain],
                 matched[chain], length[chain]);
        total += length[chain];
      end
    end
    if (faults == 0 && total != scan_flops) begin
      $display("FAIL chains: %0d flip-flops on the chains, the netlist has %0d scan flip-flops", total, scan_flops);
      faults++;
    end

    if (faults == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flip-flops", Chains, total);
    end else begin
      $error("SCAN SHIFT FAIL: %0d faults", faults);
    end
    $finish;
  end

endmodule
