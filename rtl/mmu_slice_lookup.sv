module mmu_slice_lookup (
  input  logic        clk,
  input  logic        reset_n,

  // way clear after reset
  input  logic        clear_valid,
  input  logic [7:0]  clear_set,

  // queued way writes
  input  logic        way_write_valid,
  input  logic [7:0]  way_write_set,
  input  logic [33:0] way_write_data,
  input  logic        way_write_fill,
  input  logic [3:0]  way_write_ways,
  input  logic [1:0]  victim_way,
  output logic        way_write_taken,

  // shootdown scan
  input  logic        scan_read_valid,
  input  logic [7:0]  scan_read_set,
  output logic        scan_read_taken,
  input  logic [5:0]  range_pid,
  input  logic [12:0] range_first,
  input  logic [12:0] range_last,

  // requests from S0, packed as {pid, burst, size, len, addr, id}
  input  logic        lookup_enable,
  input  logic        read_valid,
  input  logic [56:0] read_request,
  output logic        read_taken,
  input  logic        write_valid,
  input  logic [56:0] write_request,
  output logic        write_taken,

  // S3
  output logic        s3_valid,
  output logic        s3_write,
  output logic [3:0]  s3_id,
  output logic [33:0] s3_addr,
  output logic [7:0]  s3_len,
  output logic [2:0]  s3_size,
  output logic [1:0]  s3_burst,
  output logic [5:0]  s3_pid,
  output logic [7:0]  s3_set,
  output logic        s3_hit,
  output logic [1:0]  s3_way,
  output logic [12:0] s3_pfn,
  output logic        s3_read_allowed,
  output logic        s3_write_allowed,
  output logic [3:0]  s3_bad,

  output logic        lookup_busy,
  output logic        scan_busy
);

  localparam int WAYS = mmu_pkg::WAYS;

  // S1 slot
  logic        take_scan_write;
  logic        take_way_write;
  logic        take_scan_read;
  logic        take_lookup;
  logic        prefer_write;
  logic [56:0] chosen_request;
  logic [5:0]  chosen_pid;
  logic [7:0]  chosen_set;
  logic [3:0]  fill_ways;

  logic        scan_write_pending;
  logic [7:0]  scan_write_set;
  logic [3:0]  scan_write_ways;

  logic        s1_lookup;
  logic        s1_scan;
  logic [3:0]  s1_ways;
  logic [7:0]  s1_set;
  logic [33:0] s1_data;
  logic        s1_write;
  logic [56:0] s1_request;

  logic        s2_lookup;
  logic        s2_scan;
  logic [7:0]  s2_set;
  logic        s2_write;
  logic [56:0] s2_request;
  logic [33:0] way_word [WAYS];
  logic [3:0]  s2_hit;

  logic        s3_lookup;
  logic        s3_scan;
  logic [56:0] s3_request;
  logic [3:0]  s3_raw_hit;
  logic [33:0] s3_word [WAYS];
  logic [3:0]  clean;
  logic [3:0]  chosen_way;
  logic [3:0]  scan_ways;
  logic [7:0]  scan_vpn_low;

  // a scan write goes first, so that it never waits behind the next scan result
  assign take_scan_write = ~clear_valid & scan_write_pending;
  assign take_way_write = ~clear_valid & ~scan_write_pending & way_write_valid;
  assign take_scan_read = ~clear_valid & ~scan_write_pending & ~way_write_valid & scan_read_valid;
  assign take_lookup = ~clear_valid & ~scan_write_pending & ~way_write_valid & ~scan_read_valid & lookup_enable;
  assign write_taken = take_lookup & write_valid & (~read_valid | prefer_write);
  assign read_taken = take_lookup & read_valid & ~write_taken;
  assign way_write_taken = take_way_write;
  assign scan_read_taken = take_scan_read;

  assign chosen_request = write_taken ? write_request : read_request;
  assign chosen_pid = chosen_request[56:51];
  assign chosen_set = chosen_request[32:25] ^ {chosen_pid[1:0], chosen_pid};
  assign fill_ways = 4'b0001 << victim_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_lookup <= 1'b0;
      s1_scan <= 1'b0;
      s1_ways <= 4'd0;
      prefer_write <= 1'b0;
    end else begin
      s1_lookup <= read_taken | write_taken;
      s1_scan <= take_scan_read;
      if (clear_valid) begin
        s1_ways <= 4'hf;
      end else if (take_scan_write) begin
        s1_ways <= scan_write_ways;
      end else if (take_way_write) begin
        s1_ways <= way_write_fill ? fill_ways : way_write_ways;
      end else begin
        s1_ways <= 4'd0;
      end
      if (read_taken) begin
        prefer_write <= 1'b1;
      end else if (write_taken) begin
        prefer_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      s1_set <= clear_set;
    end else if (take_scan_write) begin
      s1_set <= scan_write_set;
    end else if (take_way_write) begin
      s1_set <= way_write_set;
    end else if (take_scan_read) begin
      s1_set <= scan_read_set;
    end else begin
      s1_set <= chosen_set;
    end
    s1_data <= take_way_write ? way_write_data : 34'd0;
    s1_write <= write_taken;
    s1_request <= chosen_request;
  end

  // ways
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    mmu_sram_256x34 u_sram (
      .clk(clk),
      .enable(s1_lookup | s1_scan | s1_ways[w]),
      .write(s1_ways[w]),
      .address(s1_set),
      .write_data(s1_data),
      .read_data(way_word[w])
    );
  end

  // S2: raw tag {valid, pid, vpn[12:8]}
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_lookup <= 1'b0;
      s2_scan <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup;
      s2_scan <= s1_scan;
    end
  end

  always_ff @(posedge clk) begin
    s2_set <= s1_set;
    s2_write <= s1_write;
    s2_request <= s1_request;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    assign s2_hit[w] = s2_lookup & (way_word[w][11:0] == {s2_request[37:33], s2_request[56:51], 1'b1});
  end

  // S3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_lookup <= 1'b0;
      s3_scan <= 1'b0;
      s3_raw_hit <= 4'd0;
    end else begin
      s3_lookup <= s2_lookup;
      s3_scan <= s2_scan;
      s3_raw_hit <= s2_hit;
    end
  end

  always_ff @(posedge clk) begin
    s3_set <= s2_set;
    s3_write <= s2_write;
    s3_request <= s2_request;
    for (int w = 0; w < WAYS; w++) begin
      s3_word[w] <= way_word[w];
    end
  end

  assign s3_valid = s3_lookup;
  assign s3_id = s3_request[3:0];
  assign s3_addr = s3_request[37:4];
  assign s3_len = s3_request[45:38];
  assign s3_size = s3_request[48:46];
  assign s3_burst = s3_request[50:49];
  assign s3_pid = s3_request[56:51];

  // a matching way hits only with a clean code word, lowest way first
  always_comb begin
    logic found;
    found = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      clean[w] = s3_raw_hit[w] & (mmu_secded_pkg::syndrome27(s3_word[w]) == 7'd0);
      chosen_way[w] = clean[w] & ~found;
      found = found | clean[w];
    end
  end

  assign s3_bad = s3_raw_hit & ~clean;
  assign s3_hit = |clean;
  assign s3_way = {chosen_way[3] | chosen_way[2], chosen_way[3] | chosen_way[1]};

  always_comb begin
    s3_pfn = 13'd0;
    s3_read_allowed = 1'b0;
    s3_write_allowed = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      s3_pfn = s3_pfn | ({13{chosen_way[w]}} & s3_word[w][24:12]);
      s3_read_allowed = s3_read_allowed | (chosen_way[w] & s3_word[w][25]);
      s3_write_allowed = s3_write_allowed | (chosen_way[w] & s3_word[w][26]);
    end
  end

  // the set gives back vpn[7:0] for the shootdown's program ID
  assign scan_vpn_low = s3_set ^ {range_pid[1:0], range_pid};

  for (genvar w = 0; w < WAYS; w++) begin : g_scan
    logic [12:0] vpn;
    logic        in_range;
    logic        corrupt;

    assign vpn = {s3_word[w][11:7], scan_vpn_low};
    assign in_range = s3_word[w][0] & (s3_word[w][6:1] == range_pid) & (vpn >= range_first) & (vpn <= range_last);
    assign corrupt = mmu_secded_pkg::syndrome27(s3_word[w]) != 7'd0;
    assign scan_ways[w] = s3_scan & (in_range | corrupt);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_write_pending <= 1'b0;
    end else if (|scan_ways) begin
      scan_write_pending <= 1'b1;
    end else if (take_scan_write) begin
      scan_write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|scan_ways) begin
      scan_write_set <= s3_set;
      scan_write_ways <= scan_ways;
    end
  end

  assign lookup_busy = s1_lookup | s2_lookup | s3_lookup;
  assign scan_busy = s1_scan | s2_scan | s3_scan | scan_write_pending;

  scan_write_not_lost: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (|scan_ways) |-> (!scan_write_pending || take_scan_write));

endmodule
