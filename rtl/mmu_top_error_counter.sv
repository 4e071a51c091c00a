module mmu_top_error_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [31:0] value
);

  logic        counter_clk;
  logic [32:0] sum;

  assign sum = {1'b0, value} + {30'd0, increment};

  mmu_clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | clear | (|increment)),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // saturating count, where a clear keeps an event of the same cycle
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= {29'd0, increment};
    end else if (sum[32]) begin
      value <= '1;
    end else begin
      value <= sum[31:0];
    end
  end

endmodule
