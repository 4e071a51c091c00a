// a fill is queued in the cycle after a scan read, as a top that sent fills during a shootdown would do;
// the slice's lookup checks must fire
module lookup_fill_during_scan_tb;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        clear_valid = 1'b0;
  logic [7:0]  clear_set = 8'd0;
  logic        way_write_valid = 1'b0;
  logic [7:0]  way_write_set = 8'd0;
  logic [33:0] way_write_data = 34'd0;
  logic [3:0]  way_write_ways = 4'd0;
  logic        way_write_taken;
  logic        scan_read_valid = 1'b0;
  logic [7:0]  scan_read_set = 8'd0;
  logic        scan_read_taken;
  logic        lookup_busy;
  logic        scan_busy;

  localparam logic [5:0]  PID = 6'd6;
  localparam logic [12:0] VPN = 13'd34;
  localparam logic [7:0]  SET = VPN[7:0] ^ {PID[1:0], PID};

  mmu_slice_lookup dut (
    .clk(clk),
    .reset_n(reset_n),
    .clear_valid(clear_valid),
    .clear_set(clear_set),
    .way_write_valid(way_write_valid),
    .way_write_set(way_write_set),
    .way_write_data(way_write_data),
    .way_write_fill(1'b0),
    .way_write_ways(way_write_ways),
    .victim_way(2'd0),
    .way_write_taken(way_write_taken),
    .scan_read_valid(scan_read_valid),
    .scan_read_set(scan_read_set),
    .scan_read_taken(scan_read_taken),
    .range_pid(PID),
    .range_first(13'd32),
    .range_last(13'd35),
    .lookup_enable(1'b0),
    .read_valid(1'b0),
    .read_request(57'd0),
    .read_taken(),
    .write_valid(1'b0),
    .write_request(57'd0),
    .write_taken(),
    .s3_valid(),
    .s3_write(),
    .s3_id(),
    .s3_addr(),
    .s3_len(),
    .s3_size(),
    .s3_burst(),
    .s3_pid(),
    .s3_set(),
    .s3_hit(),
    .s3_way(),
    .s3_pfn(),
    .s3_read_allowed(),
    .s3_write_allowed(),
    .s3_bad(),
    .lookup_busy(lookup_busy),
    .scan_busy(scan_busy)
  );

  always #0.469 clk = ~clk;

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    repeat (3) step();
    reset_n = 1'b1;

    // way clear
    clear_valid = 1'b1;
    for (int set = 0; set < 256; set++) begin
      clear_set = 8'(set);
      step();
    end
    clear_valid = 1'b0;

    // page 34 of sandbox 6 in way 1
    way_write_valid = 1'b1;
    way_write_set = SET;
    way_write_data = mmu_secded_pkg::encode27({1'b1, 1'b1, 13'd1034, VPN[12:8], PID, 1'b1});
    way_write_ways = 4'b0010;
    step();
    way_write_valid = 1'b0;
    repeat (2) step();

    // scan of its set, then a fill of another set held until the scan write is done
    scan_read_valid = 1'b1;
    scan_read_set = SET;
    step();
    scan_read_valid = 1'b0;
    way_write_valid = 1'b1;
    way_write_set = SET + 8'd1;
    way_write_data = mmu_secded_pkg::encode27({1'b1, 1'b1, 13'd1035, 5'd0, PID, 1'b1});
    way_write_ways = 4'b0001;
    repeat (6) step();
    way_write_valid = 1'b0;
    repeat (4) step();
    $display("LOOKUP CASE END");
    $finish;
  end

endmodule
