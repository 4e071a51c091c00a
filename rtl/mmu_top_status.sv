module mmu_top_status (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slice status
  input  logic [3:0]       stat_ready,
  input  logic [3:0]       stat_ecc_error,
  input  logic [3:0]       stat_fault_valid,
  input  logic [3:0][1:0]  stat_fault_code,
  input  logic [3:0]       stat_fault_write,
  input  logic [3:0][5:0]  stat_fault_pid,
  input  logic [3:0][33:0] stat_fault_addr,

  // table errors from the walker
  input  logic [2:0]       corrected_count,
  input  logic [2:0]       uncorrectable_count,

  // clears of way errors, corrected, uncorrectable and the fault log, levels held until acknowledged
  input  logic [3:0]       clear_request,
  output logic [3:0]       clear_acknowledge,

  output logic             slices_ready,
  output logic [31:0]      way_errors,
  output logic [31:0]      table_corrected,
  output logic [31:0]      table_uncorrectable,
  output logic             fault_valid,
  output logic [1:0]       fault_code,
  output logic             fault_write,
  output logic [1:0]       fault_slice,
  output logic [5:0]       fault_pid,
  output logic [33:0]      fault_addr,
  output logic             fault_logged
);

  // clear handshakes
  logic [3:0] clear;

  assign clear = clear_request & ~clear_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_acknowledge <= '0;
      slices_ready <= 1'b0;
    end else begin
      clear_acknowledge <= clear_request;
      slices_ready <= &stat_ready;
    end
  end

  // way errors of all four slices
  logic [2:0] way_error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_error_count <= '0;
    end else begin
      way_error_count <= 3'(stat_ecc_error[0]) + 3'(stat_ecc_error[1]) + 3'(stat_ecc_error[2]) + 3'(stat_ecc_error[3]);
    end
  end

  mmu_top_error_counter u_way_errors (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear[0]),
    .increment(way_error_count),
    .value(way_errors)
  );

  mmu_top_error_counter u_table_corrected (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear[1]),
    .increment(corrected_count),
    .value(table_corrected)
  );

  mmu_top_error_counter u_table_uncorrectable (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear[2]),
    .increment(uncorrectable_count),
    .value(table_uncorrectable)
  );

  // first fault since the clear, from the lowest slice when several fault in one cycle
  logic       capture;
  logic [1:0] first_slice;
  logic       fault_clk;

  assign capture = (|stat_fault_valid) & (~fault_valid | clear[3]);
  assign fault_logged = capture;

  always_comb begin
    first_slice = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (stat_fault_valid[n]) begin
        first_slice = 2'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
    end else begin
      fault_valid <= capture | (fault_valid & ~clear[3]);
    end
  end

  mmu_clock_gate u_fault_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    fault_slice <= first_slice;
    fault_code <= stat_fault_code[first_slice];
    fault_write <= stat_fault_write[first_slice];
    fault_pid <= stat_fault_pid[first_slice];
    fault_addr <= stat_fault_addr[first_slice];
  end

endmodule
