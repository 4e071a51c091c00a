module mmu_top_walk_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // walk requests of the four slices
  input  logic [3:0]       walk_valid,
  output logic [3:0]       walk_ready,
  input  logic [3:0][5:0]  walk_pid,
  // vpn[1:0] is not needed, since a walk covers the whole group
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][12:0] walk_vpn,
  /* verilator lint_on UNUSEDSIGNAL */

  // admission
  input  logic             take_enable,
  input  logic             grant_enable,

  // walk started
  output logic             grant_valid,
  output logic [2:0]       grant_slot,
  output logic [10:0]      grant_directory_address,

  // walk broadcast
  input  logic             release_valid,
  input  logic [2:0]       release_slot,

  // walks in flight
  output logic [7:0][5:0]  entry_pid,
  output logic [7:0][10:0] entry_group,
  output logic             walks_in_flight
);

  // request buffers, one per slice, with walk_ready from a register
  logic [3:0]       head_valid;
  logic [3:0]       head_pop;
  logic [3:0][16:0] head_data;

  for (genvar i = 0; i < 4; i++) begin : g_request
    mmu_register_slice #(
      .WIDTH(17)
    ) u_request (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(walk_valid[i]),
      .in_ready(walk_ready[i]),
      .in_data({walk_pid[i], walk_vpn[i][12:2]}),
      .out_valid(head_valid[i]),
      .out_ready(head_pop[i]),
      .out_data(head_data[i])
    );
  end

  // merge with a walk of the same group that has not been broadcast
  logic [7:0]  entry_valid;
  logic [3:0]  entry_hit;
  logic [3:0]  head_known;
  logic [3:0]  entry_match;
  logic        last_grant_valid;
  logic [16:0] last_grant_data;
  logic [3:0]  head_merge;
  logic [16:0] grant_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_hit[i] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (entry_valid[k] && {entry_pid[k], entry_group[k]} == head_data[i]) begin
          entry_hit[i] = 1'b1;
        end
      end
    end
  end

  // the compare with the walks in flight is registered to shorten the grant path, so a head waits
  // one cycle before it is eligible and the walk granted in that cycle is compared directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_known <= '0;
      last_grant_valid <= 1'b0;
    end else begin
      head_known <= head_valid & ~head_pop;
      last_grant_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_match <= entry_hit;
    last_grant_data <= grant_data;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_merge[i] = head_valid[i] & head_known[i] & (entry_match[i] | (last_grant_valid & last_grant_data == head_data[i]));
    end
  end

  // round robin over the heads that start a walk
  logic [1:0] first_choice;
  logic [3:0] candidate;
  logic [3:0] winner;
  logic       found;

  assign candidate = head_valid & head_known & ~head_merge;

  always_comb begin
    winner = '0;
    found = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (!found && candidate[2'(first_choice + 2'(n))]) begin
        winner[2'(first_choice + 2'(n))] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // lowest free slot
  logic       slot_free;
  logic [2:0] free_slot;

  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int k = 7; k >= 0; k--) begin
      if (!entry_valid[k]) begin
        slot_free = 1'b1;
        free_slot = 3'(k);
      end
    end
  end

  logic [3:0]  grant;

  assign grant_valid = found & take_enable & grant_enable & slot_free;
  assign grant = grant_valid ? winner : 4'b0000;
  assign grant_slot = free_slot;
  assign head_pop = take_enable ? (head_merge | grant) : 4'b0000;

  always_comb begin
    grant_data = '0;
    for (int i = 0; i < 4; i++) begin
      grant_data = grant_data | (head_data[i] & {17{winner[i]}});
    end
  end

  // {pid, vpn[12:8]}
  assign grant_directory_address = grant_data[16:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_choice <= '0;
    end else if (grant_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (winner[i]) begin
          first_choice <= 2'(i + 1);
        end
      end
    end
  end

  // in-flight table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (release_valid && release_slot == 3'(k)) begin
          entry_valid[k] <= 1'b0;
        end
        if (grant_valid && grant_slot == 3'(k)) begin
          entry_valid[k] <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic        entry_clk;
    logic [16:0] entry_data;

    mmu_clock_gate u_gate (
      .clk(clk),
      .enable(grant_valid && grant_slot == 3'(k)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= grant_data;
    end

    assign entry_pid[k] = entry_data[16:11];
    assign entry_group[k] = entry_data[10:0];
  end

  assign walks_in_flight = |entry_valid;

endmodule
