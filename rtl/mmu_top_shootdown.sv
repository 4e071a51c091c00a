module mmu_top_shootdown (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // start command from the control block, a level held until acknowledged
  input  logic        start_request,
  input  logic [5:0]  start_pid,
  input  logic [12:0] start_first,
  input  logic [12:0] start_last,
  output logic        start_acknowledge,

  input  logic        tables_ready,
  input  logic        walks_in_flight,
  output logic        take_walks,

  // slices
  output logic        sd_req,
  output logic [5:0]  sd_pid,
  output logic [12:0] sd_first,
  output logic [12:0] sd_last,
  input  logic [3:0]  sd_scan_done,
  input  logic [3:0]  sd_drained,

  // state seen by software
  output logic        busy,
  output logic        start_toggle,
  output logic        done_toggle,
  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    STOP_WALKS,
    SCAN,
    DRAIN,
    RELEASE
  } state_t;

  state_t state;
  logic   take;

  assign take = state == IDLE && start_request && !start_acknowledge && tables_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      start_acknowledge <= 1'b0;
      take_walks <= 1'b1;
      sd_req <= 1'b0;
      start_toggle <= 1'b0;
      done_toggle <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!start_request) begin
        start_acknowledge <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (take) begin
            start_acknowledge <= 1'b1;
            start_toggle <= ~start_toggle;
            take_walks <= 1'b0;
            state <= STOP_WALKS;
          end
        end
        STOP_WALKS: begin
          if (!walks_in_flight) begin
            sd_req <= 1'b1;
            state <= SCAN;
          end
        end
        SCAN: begin
          if (&sd_scan_done) begin
            take_walks <= 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (&sd_drained) begin
            sd_req <= 1'b0;
            state <= RELEASE;
          end
        end
        default: begin
          if (~|sd_scan_done) begin
            done_toggle <= ~done_toggle;
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // range held for the whole shootdown
  logic range_clk;

  mmu_clock_gate u_range_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(range_clk)
  );

  always_ff @(posedge range_clk) begin
    sd_pid <= start_pid;
    sd_first <= start_first;
    sd_last <= start_last;
  end

endmodule
