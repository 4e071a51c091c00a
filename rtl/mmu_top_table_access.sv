module mmu_top_table_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command from the control block, a level held until acknowledged
  input  logic        request,
  input  logic        request_write,
  input  logic        request_leaf,
  input  logic [12:0] request_index,
  input  logic [31:0] request_data,
  input  logic        inject_arm,
  input  logic [38:0] inject_mask,
  output logic        busy,
  output logic        acknowledge,
  output logic        injected,
  output logic [31:0] result_data,
  output logic [1:0]  result_status,

  input  logic        tables_ready,

  // walk pipeline
  output logic        access_start,
  output logic        access_leaf,
  output logic        access_write,
  output logic [1:0]  access_bank,
  output logic [10:0] access_directory_address,
  output logic [10:0] access_leaf_address,
  output logic [38:0] access_word,
  input  logic        access_done,
  input  logic [31:0] access_data,
  input  logic [1:0]  access_status
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    FLIGHT,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   take;

  assign take = state == IDLE && request && tables_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= START;
          end
        end
        START: begin
          state <= FLIGHT;
        end
        FLIGHT: begin
          if (access_done) begin
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the access takes the pipeline slot of the cycle in state START, in which no walk starts
  assign access_start = state == START;
  assign busy = state != IDLE;
  assign acknowledge = state == ACKNOWLEDGE;

  // command captured when taken
  logic        command_clk;
  logic [12:0] index;

  mmu_clock_gate u_command_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    access_leaf <= request_leaf;
    access_write <= request_write;
    index <= request_index;
    injected <= request_write & inject_arm;
    access_word <= mmu_secded_pkg::encode32(request_data) ^ (inject_arm ? inject_mask : 39'd0);
  end

  // leaf entry e of table t lies in bank (t + e) mod 4 at word {t, e[7:2]}
  assign access_directory_address = index[10:0];
  assign access_leaf_address = {index[12:8], index[7:2]};
  assign access_bank = index[9:8] + index[1:0];

  // read result
  logic result_clk;

  mmu_clock_gate u_result_gate (
    .clk(clk),
    .enable(access_done & ~access_write),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= access_data;
    result_status <= access_status;
  end

endmodule
