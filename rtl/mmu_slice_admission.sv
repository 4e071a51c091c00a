module mmu_slice_admission #(
  parameter int PMT_DEPTH = 8
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       enable,
  input  logic       read_limit_ok,
  input  logic       write_limit_ok,
  input  logic       read_waiting,
  input  logic       write_waiting,
  input  logic       read_accept,
  input  logic [3:0] read_id,
  input  logic       write_accept,
  input  logic [3:0] write_id,
  input  logic [2:0] release_count,
  output logic       read_allow,
  output logic       write_allow,
  output logic       read_accepted,
  output logic [3:0] read_accepted_id,
  output logic       write_accepted,
  output logic [3:0] write_accepted_id
);

  localparam logic [5:0] DEPTH = 6'(PMT_DEPTH);

  // a reservation is held from acceptance until the request goes from S3 to S4 or leaves the table
  logic [5:0] reserved;
  logic [5:0] reserved_next;
  logic [5:0] slack [3];
  logic [2:0] both;
  logic [2:0] single;
  logic [1:0] pending;
  logic       both_allowed;
  logic       single_allowed;
  logic [2:0] released;
  logic       read_waiting_q;
  logic       write_waiting_q;
  logic       last_read;
  logic       prefer_read;

  assign reserved_next = reserved + {5'd0, read_accepted} + {5'd0, write_accepted} - {3'd0, released};

  // ready is registered, so the acceptances of this cycle also count against the next cycle
  // and are worked out ahead as 0, 1 or 2, then chosen late to keep the input paths short
  for (genvar a = 0; a < 3; a++) begin : g_pending
    assign slack[a] = DEPTH - reserved_next - 6'(a);
    assign both[a] = (slack[a] >= 6'd2) & (slack[a] <= DEPTH);
    assign single[a] = slack[a] == 6'd1;
  end

  assign pending = {1'b0, read_accept} + {1'b0, write_accept};
  assign both_allowed = both[pending];
  assign single_allowed = single[pending];

  // the last reservation goes to the channel that waits, alternating when both wait
  always_comb begin
    if (read_waiting_q && write_waiting_q) begin
      prefer_read = ~last_read;
    end else if (read_waiting_q || write_waiting_q) begin
      prefer_read = read_waiting_q;
    end else begin
      prefer_read = last_read;
    end
  end

  assign read_allow = enable & read_limit_ok & (both_allowed | (single_allowed & prefer_read));
  assign write_allow = enable & write_limit_ok & (both_allowed | (single_allowed & ~prefer_read));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= 6'd0;
      released <= 3'd0;
      read_accepted <= 1'b0;
      write_accepted <= 1'b0;
      read_waiting_q <= 1'b0;
      write_waiting_q <= 1'b0;
      last_read <= 1'b0;
    end else begin
      reserved <= reserved_next;
      released <= release_count;
      read_accepted <= read_accept;
      write_accepted <= write_accept;
      read_waiting_q <= read_waiting;
      write_waiting_q <= write_waiting;
      if (read_accept && !write_accept) begin
        last_read <= 1'b1;
      end else if (write_accept && !read_accept) begin
        last_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_accepted_id <= read_id;
    write_accepted_id <= write_id;
  end

  reservations_within_table: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reserved <= DEPTH);

endmodule
