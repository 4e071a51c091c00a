module mmu_slice_fill (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        fill_valid,
  input  logic [5:0]  fill_pid,
  input  logic [12:2] fill_vpn,
  input  logic [7:0]  fill_status,
  input  logic [51:0] fill_pfn,
  input  logic [3:0]  fill_read,
  input  logic [3:0]  fill_write,
  input  logic [33:0] fill_flip,
  input  logic        flip,

  // the fill of this cycle
  output logic        arriving_valid,
  output logic [5:0]  arriving_pid,
  output logic [12:2] arriving_vpn,
  output logic [7:0]  arriving_status,
  output logic [51:0] arriving_pfn,
  output logic [3:0]  arriving_read,
  output logic [3:0]  arriving_write,
  output logic [33:0] arriving_flip,

  // valid pages of the last fill
  output logic [3:0]  held_pages,
  output logic [5:0]  held_pid,
  output logic [12:2] held_vpn,
  output logic [51:0] held_pfn,
  output logic [3:0]  held_read,
  output logic [3:0]  held_write
);

  logic [3:0] arriving_pages;
  logic       held_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arriving_valid <= 1'b0;
    end else begin
      arriving_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    arriving_pid <= fill_pid;
    arriving_vpn <= fill_vpn;
    arriving_status <= fill_status;
    arriving_pfn <= fill_pfn;
    arriving_read <= fill_read;
    arriving_write <= fill_write;
    arriving_flip <= fill_flip;
  end

  for (genvar j = 0; j < 4; j++) begin : g_page
    assign arriving_pages[j] = arriving_status[2*j +: 2] == mmu_pkg::FILL_VALID;
  end

  // the held fill is dropped at the epoch flip, so no translation crosses a shootdown
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_pages <= 4'd0;
    end else if (flip) begin
      held_pages <= 4'd0;
    end else if (arriving_valid) begin
      held_pages <= arriving_pages;
    end
  end

  mmu_clock_gate u_held_gate (
    .clk(clk),
    .enable(arriving_valid),
    .test_enable(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_pid <= arriving_pid;
    held_vpn <= arriving_vpn;
    held_pfn <= arriving_pfn;
    held_read <= arriving_read;
    held_write <= arriving_write;
  end

endmodule
