module mmu_slice_responses (
  input  logic         clk,
  input  logic         reset_n,

  // fabric R and B
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // local error responses
  input  logic         read_fault_start,
  input  logic [3:0]   fault_read_id,
  input  logic [7:0]   fault_read_len,
  input  logic [1:0]   fault_read_resp,
  input  logic         write_fault_start,
  input  logic [3:0]   fault_write_id,
  input  logic [1:0]   fault_write_resp,

  // cluster R and B
  output logic [3:0]   s_axi_rid,
  output logic [255:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,

  // responses accepted by the cluster
  output logic         read_answer,
  output logic [3:0]   read_answer_id,
  output logic         read_answer_local,
  output logic         write_answer,
  output logic [3:0]   write_answer_id,
  output logic         write_answer_local
);

  // R: {last, resp, data, id} from the fabric, with a local flag on the way out
  logic         fabric_read_valid;
  logic         fabric_read_take;
  logic [262:0] fabric_read;
  logic         local_read_active;
  logic [3:0]   local_read_id;
  logic [1:0]   local_read_resp;
  logic [7:0]   local_read_remaining;
  logic         local_read_last;
  logic         read_locked;
  logic         read_locked_local;
  logic         read_last_local;
  logic         read_choose_local;
  logic         read_offer;
  logic         read_take;
  logic         read_beat_last;
  logic         read_output_ready;
  logic [263:0] read_beat;
  logic         s_axi_rlocal;

  // B: {resp, id}
  logic         fabric_write_valid;
  logic         fabric_write_take;
  logic [5:0]   fabric_write;
  logic         local_write_active;
  logic [3:0]   local_write_id;
  logic [1:0]   local_write_resp;
  logic         write_last_local;
  logic         write_choose_local;
  logic         write_take;
  logic         write_output_ready;
  logic [6:0]   write_beat;
  logic         s_axi_blocal;

  mmu_register_slice #(
    .WIDTH(263)
  ) u_read_input (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(m_axi_rvalid),
    .in_ready(m_axi_rready),
    .in_data({m_axi_rlast, m_axi_rresp, m_axi_rdata, m_axi_rid}),
    .out_valid(fabric_read_valid),
    .out_ready(fabric_read_take),
    .out_data(fabric_read)
  );

  // local read burst: arlen + 1 beats of zeros
  assign local_read_last = local_read_remaining == 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_read_active <= 1'b0;
    end else if (read_fault_start) begin
      local_read_active <= 1'b1;
    end else if (read_take && read_choose_local && local_read_last) begin
      local_read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fault_start) begin
      local_read_id <= fault_read_id;
      local_read_resp <= fault_read_resp;
      local_read_remaining <= fault_read_len;
    end else if (read_take && read_choose_local) begin
      local_read_remaining <= local_read_remaining - 8'd1;
    end
  end

  // whole bursts only, alternating between the sources when both wait
  always_comb begin
    if (read_locked) begin
      read_choose_local = read_locked_local;
    end else begin
      read_choose_local = local_read_active & (~fabric_read_valid | ~read_last_local);
    end
  end

  assign read_offer = read_choose_local ? local_read_active : fabric_read_valid;
  assign read_take = read_offer & read_output_ready;
  assign fabric_read_take = read_take & ~read_choose_local;
  assign read_beat_last = read_choose_local ? local_read_last : fabric_read[262];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_locked <= 1'b0;
      read_locked_local <= 1'b0;
      read_last_local <= 1'b0;
    end else if (read_take) begin
      read_locked <= ~read_beat_last;
      read_locked_local <= read_choose_local;
      if (read_beat_last) begin
        read_last_local <= read_choose_local;
      end
    end
  end

  always_comb begin
    if (read_choose_local) begin
      read_beat = {1'b1, local_read_last, local_read_resp, 256'd0, local_read_id};
    end else begin
      read_beat = {1'b0, fabric_read};
    end
  end

  mmu_register_slice #(
    .WIDTH(264)
  ) u_read_output (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(read_take),
    .in_ready(read_output_ready),
    .in_data(read_beat),
    .out_valid(s_axi_rvalid),
    .out_ready(s_axi_rready),
    .out_data({s_axi_rlocal, s_axi_rlast, s_axi_rresp, s_axi_rdata, s_axi_rid})
  );

  // B
  mmu_register_slice #(
    .WIDTH(6)
  ) u_write_input (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(m_axi_bvalid),
    .in_ready(m_axi_bready),
    .in_data({m_axi_bresp, m_axi_bid}),
    .out_valid(fabric_write_valid),
    .out_ready(fabric_write_take),
    .out_data(fabric_write)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_write_active <= 1'b0;
    end else if (write_fault_start) begin
      local_write_active <= 1'b1;
    end else if (write_take && write_choose_local) begin
      local_write_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fault_start) begin
      local_write_id <= fault_write_id;
      local_write_resp <= fault_write_resp;
    end
  end

  assign write_choose_local = local_write_active & (~fabric_write_valid | ~write_last_local);
  assign write_take = (write_choose_local | fabric_write_valid) & write_output_ready;
  assign fabric_write_take = write_take & ~write_choose_local;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_last_local <= 1'b0;
    end else if (write_take) begin
      write_last_local <= write_choose_local;
    end
  end

  assign write_beat = write_choose_local ? {1'b1, local_write_resp, local_write_id} : {1'b0, fabric_write};

  mmu_register_slice #(
    .WIDTH(7)
  ) u_write_output (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(write_take),
    .in_ready(write_output_ready),
    .in_data(write_beat),
    .out_valid(s_axi_bvalid),
    .out_ready(s_axi_bready),
    .out_data({s_axi_blocal, s_axi_bresp, s_axi_bid})
  );

  // answers, registered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_answer <= 1'b0;
      write_answer <= 1'b0;
    end else begin
      read_answer <= s_axi_rvalid & s_axi_rready & s_axi_rlast;
      write_answer <= s_axi_bvalid & s_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    read_answer_id <= s_axi_rid;
    read_answer_local <= s_axi_rlocal;
    write_answer_id <= s_axi_bid;
    write_answer_local <= s_axi_blocal;
  end

  read_start_when_idle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) read_fault_start |-> !local_read_active);
  write_start_when_idle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) write_fault_start |-> !local_write_active);

endmodule
