module mmu_slice_way_writes (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,

  // pages of the arriving fill that an entry waited for
  input  logic        fill_valid,
  input  logic [5:0]  fill_pid,
  input  logic [12:2] fill_vpn,
  input  logic [51:0] fill_pfn,
  input  logic [3:0]  fill_read,
  input  logic [3:0]  fill_write,
  input  logic [33:0] fill_flip,
  input  logic [3:0]  fill_pages,

  // ways of one set to write invalid
  input  logic        invalidate_valid,
  input  logic [7:0]  invalidate_set,
  input  logic [3:0]  invalidate_ways,

  output logic        head_valid,
  output logic [7:0]  head_set,
  output logic [33:0] head_data,
  output logic        head_fill,
  output logic [3:0]  head_ways,
  input  logic        head_taken,
  output logic        empty
);

  localparam int SLOTS = 4;
  localparam int REQUESTS = 5;

  // requests of this cycle: 0 is the invalidation, 1 to 4 the fill's pages
  logic [REQUESTS-1:0] request;
  logic [7:0]          request_set [REQUESTS];
  logic [33:0]         request_data [REQUESTS];
  logic [3:0]          request_ways [REQUESTS];

  logic [SLOTS-1:0]    slot_valid;
  logic [SLOTS-1:0]    slot_load;
  logic [SLOTS-1:0]    slot_head;
  logic [SLOTS-1:0]    slot_clk;
  logic [REQUESTS-1:0] slot_source [SLOTS];
  logic [7:0]          slot_set [SLOTS];
  logic [33:0]         slot_data [SLOTS];
  logic                slot_fill [SLOTS];
  logic [3:0]          slot_ways [SLOTS];

  assign request[0] = invalidate_valid;
  assign request_set[0] = invalidate_set;
  assign request_data[0] = 34'd0;
  assign request_ways[0] = invalidate_ways;

  for (genvar j = 0; j < 4; j++) begin : g_page
    logic [12:0] vpn;
    logic [26:0] fields;

    assign vpn = {fill_vpn, 2'(j)};
    assign fields = {fill_write[j], fill_read[j], fill_pfn[13*j +: 13], vpn[12:8], fill_pid, 1'b1};
    assign request[j+1] = fill_valid & fill_pages[j];
    assign request_set[j+1] = vpn[7:0] ^ {fill_pid[1:0], fill_pid};
    assign request_data[j+1] = mmu_secded_pkg::encode27(fields) ^ fill_flip;
    assign request_ways[j+1] = 4'd0;
  end

  // each request takes the lowest free slot, and one that finds none is dropped
  always_comb begin
    logic [SLOTS-1:0] free;
    logic             placed;
    free = ~slot_valid;
    for (int s = 0; s < SLOTS; s++) begin
      slot_load[s] = 1'b0;
      slot_source[s] = '0;
    end
    for (int r = 0; r < REQUESTS; r++) begin
      placed = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (request[r] && !placed && free[s]) begin
          slot_load[s] = 1'b1;
          slot_source[s][r] = 1'b1;
          free[s] = 1'b0;
          placed = 1'b1;
        end
      end
    end
  end

  // head is the lowest valid slot
  always_comb begin
    logic found;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_head[s] = slot_valid[s] & ~found;
      found = found | slot_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~(slot_head & {SLOTS{head_taken}})) | slot_load;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [7:0]  set_in;
    logic [33:0] data_in;
    logic [3:0]  ways_in;

    always_comb begin
      set_in = 8'd0;
      data_in = 34'd0;
      ways_in = 4'd0;
      for (int r = 0; r < REQUESTS; r++) begin
        set_in = set_in | ({8{slot_source[s][r]}} & request_set[r]);
        data_in = data_in | ({34{slot_source[s][r]}} & request_data[r]);
        ways_in = ways_in | ({4{slot_source[s][r]}} & request_ways[r]);
      end
    end

    mmu_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[s]),
      .test_enable(test_mode),
      .gated_clk(slot_clk[s])
    );

    logic [7:0]  set_q;
    logic [33:0] data_q;
    logic        fill_q;
    logic [3:0]  ways_q;

    always_ff @(posedge slot_clk[s]) begin
      set_q <= set_in;
      data_q <= data_in;
      fill_q <= ~slot_source[s][0];
      ways_q <= ways_in;
    end

    assign slot_set[s] = set_q;
    assign slot_data[s] = data_q;
    assign slot_fill[s] = fill_q;
    assign slot_ways[s] = ways_q;
  end

  always_comb begin
    head_set = 8'd0;
    head_data = 34'd0;
    head_fill = 1'b0;
    head_ways = 4'd0;
    for (int s = 0; s < SLOTS; s++) begin
      head_set = head_set | ({8{slot_head[s]}} & slot_set[s]);
      head_data = head_data | ({34{slot_head[s]}} & slot_data[s]);
      head_fill = head_fill | (slot_head[s] & slot_fill[s]);
      head_ways = head_ways | ({4{slot_head[s]}} & slot_ways[s]);
    end
  end

  assign head_valid = |slot_valid;
  assign empty = ~|slot_valid;

  taken_only_when_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_taken |-> head_valid);

endmodule
