module mmu_slice_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sd_req,
  input  logic [5:0]  sd_pid,
  input  logic [12:0] sd_first,
  input  logic [12:0] sd_last,
  input  logic        lookup_busy,
  input  logic        scan_busy,
  input  logic        write_queue_empty,
  input  logic        copies_zero,
  input  logic        scan_read_taken,
  output logic        clear_valid,
  output logic        scan_read_valid,
  output logic [7:0]  set_index,
  output logic        lookup_enable,
  output logic        clear_done,
  output logic        flip,
  output logic [5:0]  range_pid,
  output logic [12:0] range_first,
  output logic [12:0] range_last,
  output logic        sd_scan_done,
  output logic        sd_drained
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SCAN,
    DONE
  } state_t;

  state_t     state;
  logic       sd_req_q;
  logic [8:0] set_count;
  logic       scan_done_next;

  assign set_index = set_count[7:0];
  assign clear_valid = ~clear_done;
  assign scan_read_valid = (state == SCAN) & ~set_count[8];
  assign lookup_enable = clear_done & ((state == IDLE) | (state == DONE));

  // the epoch flips once lookups have left S1 to S3 and every queued way write is done
  assign flip = (state == DRAIN) & ~lookup_busy & write_queue_empty;

  always_comb begin
    scan_done_next = sd_scan_done;
    if (state == SCAN && set_count[8] && !scan_busy) begin
      scan_done_next = 1'b1;
    end else if (state == DONE && !sd_req_q) begin
      scan_done_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      sd_req_q <= 1'b0;
      set_count <= 9'd0;
      clear_done <= 1'b0;
      sd_scan_done <= 1'b0;
      sd_drained <= 1'b0;
    end else begin
      sd_req_q <= sd_req;
      sd_scan_done <= scan_done_next;
      sd_drained <= scan_done_next & copies_zero;

      // way clear after reset, one set per cycle
      if (!clear_done) begin
        set_count <= set_count + 9'd1;
        if (set_count[7:0] == 8'hff) begin
          clear_done <= 1'b1;
          set_count <= 9'd0;
        end
      end

      // shootdown
      case (state)
        IDLE: begin
          if (clear_done && sd_req_q && !sd_scan_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (flip) begin
            state <= SCAN;
            set_count <= 9'd0;
          end
        end
        SCAN: begin
          if (scan_read_taken) begin
            set_count <= set_count + 9'd1;
          end
          if (scan_done_next) begin
            state <= DONE;
          end
        end
        default: begin
          if (!scan_done_next) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    range_pid <= sd_pid;
    range_first <= sd_first;
    range_last <= sd_last;
  end

endmodule
