module mmu_slice_outstanding (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pending,
  input  logic [3:0]  pending_id,
  input  logic        accept,
  input  logic [3:0]  accept_id,
  input  logic        issue,
  input  logic [3:0]  issue_id,
  input  logic        answer,
  input  logic [3:0]  answer_id,
  input  logic        answer_local,
  input  logic        flip,
  output logic        limit_ok,
  output logic [15:0] issued_zero,
  output logic        copies_zero
);

  localparam int IDS = 16;
  localparam logic [5:0] LIMIT = 6'd32;
  localparam logic [5:0] LAST = 6'd31;

  logic [5:0]     count [IDS];
  logic [5:0]     count_next [IDS];
  logic [5:0]     issued [IDS];
  logic [5:0]     copy [IDS];
  logic [IDS-1:0] below_limit;
  logic [IDS-1:0] at_last;
  logic [IDS-1:0] copy_zero;
  logic           issue_q;
  logic [3:0]     issue_id_q;

  // the issue is counted a cycle late to keep it off the S3 paths, and counts as issued meanwhile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_id_q <= issue_id;
  end

  for (genvar i = 0; i < IDS; i++) begin : g_id
    logic up;
    logic down;
    logic issue_up;
    logic issue_down;

    assign up = accept & (accept_id == 4'(i));
    assign down = answer & (answer_id == 4'(i));
    assign issue_up = issue_q & (issue_id_q == 4'(i));
    assign issue_down = down & ~answer_local;

    assign count_next[i] = count[i] + {5'd0, up} - {5'd0, down};
    assign below_limit[i] = count_next[i] < LIMIT;
    assign at_last[i] = count_next[i] == LAST;
    assign issued_zero[i] = (issued[i] == 6'd0) & ~issue_up;
    assign copy_zero[i] = copy[i] == 6'd0;

    // accepted and not yet answered on the west port
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count[i] <= 6'd0;
      end else begin
        count[i] <= count_next[i];
      end
    end

    // issued to the fabric and not yet answered, used to order local error responses
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        issued[i] <= 6'd0;
      end else begin
        issued[i] <= issued[i] + {5'd0, issue_up} - {5'd0, issue_down};
      end
    end

    // epoch copy, counted down to zero on the answers that follow the flip
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        copy[i] <= 6'd0;
      end else if (flip) begin
        copy[i] <= count_next[i];
      end else if (down && !copy_zero[i]) begin
        copy[i] <= copy[i] - 6'd1;
      end
    end

    count_never_wraps: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(down && !up && count[i] == 6'd0));
    count_within_limit: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) count[i] <= LIMIT);
    issued_never_wraps: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(issue_down && !issue_up && issued[i] == 6'd0));
  end

  // an acceptance in this cycle is not in the counts yet and may take the last place of its ID
  assign limit_ok = (&below_limit) & ~(pending & at_last[pending_id]);
  assign copies_zero = &copy_zero;

endmodule
