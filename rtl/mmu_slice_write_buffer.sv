module mmu_slice_write_buffer #(
  parameter int PMT_DEPTH = 8,
  localparam int INDEX_WIDTH = $clog2(PMT_DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   enable,

  // cluster W
  input  logic [255:0]           s_axi_wdata,
  input  logic [31:0]            s_axi_wstrb,
  input  logic                   s_axi_wlast,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,

  // writes in AW order
  input  logic                   route_push,
  input  logic                   route_drop,
  input  logic [INDEX_WIDTH-1:0] route_index,
  output logic                   route_room,
  output logic                   drop_done,
  output logic [INDEX_WIDTH-1:0] drop_index,

  // fabric W
  output logic [255:0]           m_axi_wdata,
  output logic [31:0]            m_axi_wstrb,
  output logic                   m_axi_wlast,
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready
);

  localparam int BEATS = 2 * PMT_DEPTH;
  localparam int POINTER_WIDTH = $clog2(BEATS);
  localparam int COUNT_WIDTH = $clog2(BEATS + 1);
  localparam int ROUTES = PMT_DEPTH;
  localparam int ROUTE_POINTER_WIDTH = $clog2(ROUTES);
  localparam int ROUTE_COUNT_WIDTH = $clog2(ROUTES + 1);
  localparam int BEAT_WIDTH = 289;

  // beat buffer
  logic                         ready_q;
  logic                         push;
  logic                         pop;
  logic [COUNT_WIDTH-1:0]       count;
  logic [COUNT_WIDTH-1:0]       count_next;
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [BEATS-1:0]             beat_clk;
  logic [BEAT_WIDTH-1:0]        beat [BEATS];
  logic [BEAT_WIDTH-1:0]        head_beat;
  logic                         head_last;

  // route queue
  logic [ROUTE_COUNT_WIDTH-1:0]   route_count;
  logic [ROUTE_POINTER_WIDTH-1:0] route_head;
  logic [ROUTE_POINTER_WIDTH-1:0] route_tail;
  logic                           route_entry_drop [ROUTES];
  logic [INDEX_WIDTH-1:0]         route_entry_index [ROUTES];
  logic                           route_valid;
  logic                           head_drop;
  logic [INDEX_WIDTH-1:0]         head_index;
  logic                           route_pop;

  logic                         output_ready;

  function automatic logic [POINTER_WIDTH-1:0] next_beat(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(BEATS - 1)) begin
      return '0;
    end
    return pointer + POINTER_WIDTH'(1);
  endfunction

  function automatic logic [ROUTE_POINTER_WIDTH-1:0] next_route(input logic [ROUTE_POINTER_WIDTH-1:0] pointer);
    if (pointer == ROUTE_POINTER_WIDTH'(ROUTES - 1)) begin
      return '0;
    end
    return pointer + ROUTE_POINTER_WIDTH'(1);
  endfunction

  assign s_axi_wready = ready_q & reset_n;
  assign push = s_axi_wvalid & s_axi_wready;

  assign route_valid = route_count != '0;
  assign route_room = route_count != ROUTE_COUNT_WIDTH'(ROUTES);
  // and-or selects: a pointer beyond the last entry reads zeros, so no pointer value is left undefined
  always_comb begin
    head_drop = 1'b0;
    head_index = '0;
    for (int i = 0; i < ROUTES; i++) begin
      if (route_head == ROUTE_POINTER_WIDTH'(i)) begin
        head_drop = head_drop | route_entry_drop[i];
        head_index = head_index | route_entry_index[i];
      end
    end
  end

  always_comb begin
    head_beat = '0;
    for (int i = 0; i < BEATS; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        head_beat = head_beat | beat[i];
      end
    end
  end
  assign head_last = head_beat[BEAT_WIDTH-1];

  // a beat leaves once its write is at the head of the route queue
  assign pop = (count != '0) & route_valid & (head_drop | output_ready);
  assign route_pop = pop & head_last;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + COUNT_WIDTH'(1);
    end else if (pop && !push) begin
      count_next = count - COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      drop_done <= 1'b0;
    end else begin
      ready_q <= enable & (count_next != COUNT_WIDTH'(BEATS));
      count <= count_next;
      if (push) begin
        write_pointer <= next_beat(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_beat(read_pointer);
      end
      drop_done <= route_pop & head_drop;
    end
  end

  always_ff @(posedge clk) begin
    drop_index <= head_index;
  end

  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    mmu_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable(test_mode),
      .gated_clk(beat_clk[i])
    );

    logic [BEAT_WIDTH-1:0] data;

    always_ff @(posedge beat_clk[i]) begin
      data <= {s_axi_wlast, s_axi_wstrb, s_axi_wdata};
    end

    assign beat[i] = data;
  end

  // route queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      route_count <= '0;
      route_head <= '0;
      route_tail <= '0;
    end else begin
      if (route_push && !route_pop) begin
        route_count <= route_count + ROUTE_COUNT_WIDTH'(1);
      end else if (route_pop && !route_push) begin
        route_count <= route_count - ROUTE_COUNT_WIDTH'(1);
      end
      if (route_push) begin
        route_tail <= next_route(route_tail);
      end
      if (route_pop) begin
        route_head <= next_route(route_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROUTES; i++) begin
      if (route_push && route_tail == ROUTE_POINTER_WIDTH'(i)) begin
        route_entry_drop[i] <= route_drop;
        route_entry_index[i] <= route_index;
      end
    end
  end

  // wlast is cut while no beat is offered, so that it is known from reset on
  mmu_register_slice #(
    .WIDTH(BEAT_WIDTH)
  ) u_output (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(pop & ~head_drop),
    .in_ready(output_ready),
    .in_data({head_beat[BEAT_WIDTH-1] & pop & ~head_drop, head_beat[BEAT_WIDTH-2:0]}),
    .out_valid(m_axi_wvalid),
    .out_ready(m_axi_wready),
    .out_data({m_axi_wlast, m_axi_wstrb, m_axi_wdata})
  );

  route_push_fits: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) route_push |-> route_room);

endmodule
