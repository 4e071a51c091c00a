module mmu_pipeline_register #(
  parameter int WIDTH = 8,
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // valid and data are registered; ready passes through to the two-entry stage upstream
  logic             held_valid;
  logic [WIDTH-1:RESET_BITS] held_data;
  logic             take;
  logic             data_clk;

  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (out_ready || !held_valid) begin
      held_valid <= in_valid;
    end
  end

  mmu_clock_gate u_data_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data <= in_data[WIDTH-1:RESET_BITS];
  end

  // low bits that carry control (rlast, wlast) are reset, so that they are known from reset on
  if (RESET_BITS > 0) begin : g_reset_bits
    logic [RESET_BITS-1:0] held_control;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_control <= '0;
      end else if (take) begin
        held_control <= in_data[RESET_BITS-1:0];
      end
    end

    assign out_data = {held_data, held_control};
  end else begin : g_no_reset_bits
    assign out_data = held_data;
  end

  assign in_ready = (out_ready | ~held_valid) & rst_n;
  assign out_valid = held_valid & rst_n;

endmodule
