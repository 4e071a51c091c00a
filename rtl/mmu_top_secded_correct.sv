module mmu_top_secded_correct (
  input  logic [31:0] data,
  input  logic [5:0]  syndrome,
  input  logic        parity,
  output logic [31:0] corrected,
  output logic [1:0]  status
);

  import mmu_secded_pkg::data_position;

  // a set parity bit marks one error, which is flipped back if it lies in the data bits
  always_comb begin
    for (int unsigned i = 0; i < 32; i++) begin
      corrected[i] = data[i] ^ (parity && syndrome == 6'(data_position(i)));
    end
  end

  // 0 clean, 1 corrected, 2 uncorrectable
  always_comb begin
    if (parity) begin
      status = 2'd1;
    end else if (syndrome != 6'd0) begin
      status = 2'd2;
    end else begin
      status = 2'd0;
    end
  end

endmodule
