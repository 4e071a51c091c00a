module mmu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // assertion and release both pass two registers, so neither edge is asynchronous
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  // bypassed in test mode so that scan controls every register
  assign rst_out_n = stage[1] | test_mode;

endmodule
