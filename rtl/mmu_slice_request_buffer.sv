module mmu_slice_request_buffer #(
  parameter int WIDTH = 57
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             accept,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             ready_q;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             head;
  logic             tail;
  logic [1:0]       entry_enable;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry_data [2];

  assign in_ready = ready_q & reset_n;
  assign accept = in_valid & in_ready;
  assign out_valid = count != 2'd0;
  assign out_data = head ? entry_data[1] : entry_data[0];

  always_comb begin
    count_next = count;
    if (accept && !out_pop) begin
      count_next = count + 2'd1;
    end else if (out_pop && !accept) begin
      count_next = count - 2'd1;
    end
  end

  // ready is registered, so it is raised only where an entry is sure to be free next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      count <= 2'd0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      ready_q <= allow & (count_next != 2'd2);
      count <= count_next;
      if (accept) begin
        tail <= ~tail;
      end
      if (out_pop) begin
        head <= ~head;
      end
    end
  end

  // entries
  assign entry_enable[0] = accept & ~tail;
  assign entry_enable[1] = accept & tail;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    mmu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
    end

    assign entry_data[i] = data;
  end

  pop_only_when_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) out_pop |-> out_valid);

endmodule
