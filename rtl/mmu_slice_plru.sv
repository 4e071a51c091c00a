module mmu_slice_plru (
  input  logic       clk,
  input  logic [7:0] victim_set,
  output logic [1:0] victim_way,
  input  logic       hit_valid,
  input  logic [7:0] hit_set,
  input  logic [1:0] hit_way,
  input  logic       fill_valid,
  input  logic [7:0] fill_set,
  input  logic [1:0] fill_way,
  input  logic       clear_valid,
  input  logic [7:0] clear_set
);

  localparam int SETS = mmu_pkg::SETS;

  // tree bits per set: [0] picks the half, [1] the way of ways 0 and 1, [2] the way of ways 2 and 3
  logic [2:0] tree [SETS];
  logic [2:0] stored_tree;
  logic [2:0] victim_tree;
  logic       hit_q;
  logic [7:0] hit_set_q;
  logic [1:0] hit_way_q;
  logic       write_q;
  logic       clear_q;
  logic [7:0] write_set_q;
  logic [1:0] fill_way_q;

  function automatic logic [2:0] touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // updates are written a cycle late to keep the wide set decode off the S3 and queue paths
  always_ff @(posedge clk) begin
    hit_q <= hit_valid;
    hit_set_q <= hit_set;
    hit_way_q <= hit_way;
    write_q <= fill_valid | clear_valid;
    clear_q <= clear_valid;
    write_set_q <= clear_valid ? clear_set : fill_set;
    fill_way_q <= fill_way;
  end

  // the victim sees the updates still on their way, so two fills of one set never take the same way
  always_comb begin
    stored_tree = tree[victim_set];
    victim_tree = stored_tree;
    if (hit_q && hit_set_q == victim_set) begin
      victim_tree = touch(victim_tree, hit_way_q);
    end
    if (write_q && !clear_q && write_set_q == victim_set) begin
      victim_tree = touch(victim_tree, fill_way_q);
    end
  end

  assign victim_way = {victim_tree[0], victim_tree[0] ? victim_tree[2] : victim_tree[1]};

  // the fill write is applied after the hit where both touch one set, and the clear shares its port
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic [2:0] after_hit;

    assign after_hit = (hit_q && hit_set_q == 8'(s)) ? touch(tree[s], hit_way_q) : tree[s];

    // no reset: the way clear after reset sweeps every set
    always_ff @(posedge clk) begin
      if (write_q && write_set_q == 8'(s)) begin
        tree[s] <= clear_q ? 3'd0 : touch(after_hit, fill_way_q);
      end else begin
        tree[s] <= after_hit;
      end
    end
  end

endmodule
