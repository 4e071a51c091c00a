module mmu_top_event_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] event_pulse,
  input  logic [WIDTH-1:0] taken,
  output logic [WIDTH-1:0] pending
);

  // taken comes from a ctl_clk register and is seen here on two clk edges, so only its rising edge clears
  logic [WIDTH-1:0] taken_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      taken_seen <= '0;
    end else begin
      taken_seen <= taken;
      pending <= event_pulse | (pending & ~(taken & ~taken_seen));
    end
  end

endmodule
