module mmu_top_control (
  input  logic        ctl_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // axi4-lite slave, bits 1 to 0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ctl_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ctl_axi_awvalid,
  output logic        ctl_axi_awready,
  input  logic [31:0] ctl_axi_wdata,
  input  logic [3:0]  ctl_axi_wstrb,
  input  logic        ctl_axi_wvalid,
  output logic        ctl_axi_wready,
  output logic [1:0]  ctl_axi_bresp,
  output logic        ctl_axi_bvalid,
  input  logic        ctl_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ctl_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ctl_axi_arvalid,
  output logic        ctl_axi_arready,
  output logic [31:0] ctl_axi_rdata,
  output logic [1:0]  ctl_axi_rresp,
  output logic        ctl_axi_rvalid,
  input  logic        ctl_axi_rready,
  output logic        ctl_irq,

  // core registers, read directly
  input  logic        tables_ready,
  input  logic        slices_ready,
  input  logic        table_busy,
  input  logic        table_acknowledge,
  input  logic        table_injected,
  input  logic [31:0] table_result_data,
  input  logic [1:0]  table_result_status,
  input  logic        shootdown_busy,
  input  logic        shootdown_start_toggle,
  input  logic        shootdown_done_toggle,
  input  logic        shootdown_start_acknowledge,
  input  logic [31:0] way_errors,
  input  logic [31:0] table_corrected,
  input  logic [31:0] table_uncorrectable,
  input  logic        fault_valid,
  input  logic [1:0]  fault_code,
  input  logic        fault_write,
  input  logic [1:0]  fault_slice,
  input  logic [5:0]  fault_pid,
  input  logic [33:0] fault_addr,

  // core events: shootdown done, fault logged, corrected, uncorrectable, fill injection made
  input  logic [4:0]  event_pending,
  output logic [4:0]  event_taken,

  // commands to the core, levels held until acknowledged
  output logic        table_request,
  output logic        table_write,
  output logic        table_leaf,
  output logic [12:0] table_index,
  output logic [31:0] table_wdata,
  output logic        shootdown_start,
  output logic [5:0]  shootdown_pid,
  output logic [12:0] shootdown_first,
  output logic [12:0] shootdown_last,
  output logic [3:0]  clear_request,
  input  logic [3:0]  clear_acknowledge,
  output logic [38:0] inject_mask,
  output logic        inject_fill_arm,
  output logic        inject_table_arm
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDRESS_TABLE_INDEX = 10'h004;
  localparam logic [9:0] ADDRESS_TABLE_WDATA = 10'h005;
  localparam logic [9:0] ADDRESS_TABLE_CMD = 10'h006;
  localparam logic [9:0] ADDRESS_TABLE_RDATA = 10'h007;
  localparam logic [9:0] ADDRESS_SD_PID = 10'h008;
  localparam logic [9:0] ADDRESS_SD_FIRST = 10'h009;
  localparam logic [9:0] ADDRESS_SD_LAST = 10'h00a;
  localparam logic [9:0] ADDRESS_SD_CTRL = 10'h00b;
  localparam logic [9:0] ADDRESS_WAY_ERRORS = 10'h00c;
  localparam logic [9:0] ADDRESS_TABLE_CORRECTED = 10'h00d;
  localparam logic [9:0] ADDRESS_TABLE_UNCORRECTABLE = 10'h00e;
  localparam logic [9:0] ADDRESS_FAULT_INFO = 10'h010;
  localparam logic [9:0] ADDRESS_FAULT_ADDR = 10'h011;
  localparam logic [9:0] ADDRESS_FAULT_ADDR_HI = 10'h012;
  localparam logic [9:0] ADDRESS_INJECT_LO = 10'h014;
  localparam logic [9:0] ADDRESS_INJECT_HI = 10'h015;
  localparam logic [9:0] ADDRESS_INJECT_CTRL = 10'h016;

  localparam logic [31:0] IDENTIFIER = 32'h4b4d0001;

  // write address and data, held until both have arrived
  logic       aw_held;
  logic       w_held;
  logic       b_pending;
  logic       write_fire;
  logic [9:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic       aw_clk;
  logic       w_clk;

  assign ctl_axi_awready = ~aw_held & rst_n;
  assign ctl_axi_wready = ~w_held & rst_n;
  assign ctl_axi_bvalid = b_pending & rst_n;
  assign ctl_axi_bresp = mmu_pkg::RESP_OKAY;

  // a write is made only after the previous response has gone, so writes are at least two cycles apart
  assign write_fire = aw_held & w_held & ~b_pending;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      if (ctl_axi_awvalid && ctl_axi_awready) begin
        aw_held <= 1'b1;
      end else if (write_fire) begin
        aw_held <= 1'b0;
      end
      if (ctl_axi_wvalid && ctl_axi_wready) begin
        w_held <= 1'b1;
      end else if (write_fire) begin
        w_held <= 1'b0;
      end
      if (write_fire) begin
        b_pending <= 1'b1;
      end else if (ctl_axi_bready) begin
        b_pending <= 1'b0;
      end
    end
  end

  mmu_clock_gate u_aw_gate (
    .clk(ctl_clk),
    .enable(ctl_axi_awvalid & ctl_axi_awready),
    .test_enable(scan_en),
    .gated_clk(aw_clk)
  );

  mmu_clock_gate u_w_gate (
    .clk(ctl_clk),
    .enable(ctl_axi_wvalid & ctl_axi_wready),
    .test_enable(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge aw_clk) begin
    write_address <= ctl_axi_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    write_data <= ctl_axi_wdata;
    write_strobe <= ctl_axi_wstrb;
  end

  // write decode
  logic       write_any;
  logic [3:0] write_byte;

  assign write_any = write_fire & (|write_strobe);
  assign write_byte = write_fire ? write_strobe : 4'b0000;

  // core events arrive once each
  logic [4:0] event_arrive;

  assign event_arrive = event_pending & ~event_taken;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      event_taken <= '0;
    end else begin
      event_taken <= event_arrive;
    end
  end

  // interrupts, where an event wins over a clear in the same cycle
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic       irq_level;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write_byte[0] && (write_address == ADDRESS_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~write_data[3:0]) | event_arrive[3:0];
      end else begin
        irq_status <= irq_status | event_arrive[3:0];
      end
      if (write_byte[0] && (write_address == ADDRESS_IRQ_ENABLE)) begin
        irq_enable <= write_data[3:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  assign ctl_irq = irq_level & rst_n;

  // table access settings
  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      table_leaf <= 1'b0;
      table_index <= '0;
    end else if (write_address == ADDRESS_TABLE_INDEX) begin
      if (write_byte[0]) begin
        table_index[7:0] <= write_data[7:0];
      end
      if (write_byte[1]) begin
        table_index[12:8] <= write_data[12:8];
      end
      if (write_byte[2]) begin
        table_leaf <= write_data[16];
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_table_wdata
    logic       byte_clk;
    logic [7:0] stored;

    mmu_clock_gate u_gate (
      .clk(ctl_clk),
      .enable(~rst_n | (write_byte[n] & (write_address == ADDRESS_TABLE_WDATA))),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      stored <= rst_n ? write_data[8*n +: 8] : 8'd0;
    end

    assign table_wdata[8*n +: 8] = stored;
  end

  // table command, ignored while busy
  logic       command_read;
  logic       command_write;
  logic       command_busy;
  logic       table_finish;
  logic [1:0] table_ecc;
  logic       rdata_clk;

  assign command_read = write_any & (write_address == ADDRESS_TABLE_CMD) & write_data[0];
  assign command_write = write_any & (write_address == ADDRESS_TABLE_CMD) & write_data[1];
  assign command_busy = table_request | table_busy;
  assign table_finish = table_request & table_acknowledge;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_ecc <= '0;
    end else begin
      if (table_finish) begin
        table_request <= 1'b0;
      end else if ((command_read || command_write) && !command_busy) begin
        table_request <= 1'b1;
        table_write <= command_write;
      end
      if (table_finish && !table_write) begin
        table_ecc <= table_result_status;
      end
    end
  end

  logic [31:0] table_rdata;

  mmu_clock_gate u_table_rdata_gate (
    .clk(ctl_clk),
    .enable(~rst_n | (table_finish & ~table_write)),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    table_rdata <= rst_n ? table_result_data : 32'd0;
  end

  // shootdown settings, and a start that joins one already pending
  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      shootdown_pid <= '0;
      shootdown_first <= '0;
      shootdown_last <= '0;
      shootdown_start <= 1'b0;
    end else begin
      if (write_byte[0] && (write_address == ADDRESS_SD_PID)) begin
        shootdown_pid <= write_data[5:0];
      end
      if (write_byte[0] && (write_address == ADDRESS_SD_FIRST)) begin
        shootdown_first[7:0] <= write_data[7:0];
      end
      if (write_byte[1] && (write_address == ADDRESS_SD_FIRST)) begin
        shootdown_first[12:8] <= write_data[12:8];
      end
      if (write_byte[0] && (write_address == ADDRESS_SD_LAST)) begin
        shootdown_last[7:0] <= write_data[7:0];
      end
      if (write_byte[1] && (write_address == ADDRESS_SD_LAST)) begin
        shootdown_last[12:8] <= write_data[12:8];
      end
      if (shootdown_start_acknowledge) begin
        shootdown_start <= 1'b0;
      end else if (write_any && (write_address == ADDRESS_SD_CTRL) && write_data[0]) begin
        shootdown_start <= 1'b1;
      end
    end
  end

  // counter and fault log clears
  logic [3:0] clear_write;

  assign clear_write[0] = write_any & (write_address == ADDRESS_WAY_ERRORS);
  assign clear_write[1] = write_any & (write_address == ADDRESS_TABLE_CORRECTED);
  assign clear_write[2] = write_any & (write_address == ADDRESS_TABLE_UNCORRECTABLE);
  assign clear_write[3] = write_any & (write_address == ADDRESS_FAULT_INFO);

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      clear_request <= '0;
    end else begin
      clear_request <= (clear_request | clear_write) & ~clear_acknowledge;
    end
  end

  // error injection, each arm cleared when its write has been made unless it is rewritten in that cycle
  for (genvar n = 0; n < 4; n++) begin : g_inject_lo
    logic       byte_clk;
    logic [7:0] stored;

    mmu_clock_gate u_gate (
      .clk(ctl_clk),
      .enable(~rst_n | (write_byte[n] & (write_address == ADDRESS_INJECT_LO))),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      stored <= rst_n ? write_data[8*n +: 8] : 8'd0;
    end

    assign inject_mask[8*n +: 8] = stored;
  end

  logic [6:0] inject_high;

  assign inject_mask[38:32] = inject_high;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      inject_high <= '0;
      inject_fill_arm <= 1'b0;
      inject_table_arm <= 1'b0;
    end else begin
      if (write_byte[0] && (write_address == ADDRESS_INJECT_HI)) begin
        inject_high <= write_data[6:0];
      end
      if (write_byte[0] && (write_address == ADDRESS_INJECT_CTRL)) begin
        inject_fill_arm <= write_data[0];
        inject_table_arm <= write_data[1];
      end else begin
        if (event_arrive[4]) begin
          inject_fill_arm <= 1'b0;
        end
        if (table_finish && table_injected) begin
          inject_table_arm <= 1'b0;
        end
      end
    end
  end

  // read
  logic        ar_held;
  logic        r_pending;
  logic        read_fire;
  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic        ar_clk;
  logic        read_clk;

  assign ctl_axi_arready = ~ar_held & rst_n;
  assign ctl_axi_rvalid = r_pending & rst_n;
  assign ctl_axi_rresp = mmu_pkg::RESP_OKAY;
  assign read_fire = ar_held & ~r_pending;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      if (ctl_axi_arvalid && ctl_axi_arready) begin
        ar_held <= 1'b1;
      end else if (read_fire) begin
        ar_held <= 1'b0;
      end
      if (read_fire) begin
        r_pending <= 1'b1;
      end else if (ctl_axi_rready) begin
        r_pending <= 1'b0;
      end
    end
  end

  mmu_clock_gate u_ar_gate (
    .clk(ctl_clk),
    .enable(ctl_axi_arvalid & ctl_axi_arready),
    .test_enable(scan_en),
    .gated_clk(ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    read_address <= ctl_axi_araddr[11:2];
  end

  // the fault log reads 0 while it holds no fault
  always_comb begin
    case (read_address)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_STATUS: read_value = {29'd0, table_busy, slices_ready, tables_ready};
      ADDRESS_IRQ_STATUS: read_value = {28'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDRESS_TABLE_INDEX: read_value = {15'd0, table_leaf, 3'd0, table_index};
      ADDRESS_TABLE_WDATA: read_value = table_wdata;
      ADDRESS_TABLE_CMD: read_value = {14'd0, table_ecc, 7'd0, command_busy, 8'd0};
      ADDRESS_TABLE_RDATA: read_value = table_rdata;
      ADDRESS_SD_PID: read_value = {26'd0, shootdown_pid};
      ADDRESS_SD_FIRST: read_value = {19'd0, shootdown_first};
      ADDRESS_SD_LAST: read_value = {19'd0, shootdown_last};
      ADDRESS_SD_CTRL: read_value = {28'd0, shootdown_done_toggle, shootdown_start_toggle, shootdown_busy, shootdown_start};
      ADDRESS_WAY_ERRORS: read_value = way_errors;
      ADDRESS_TABLE_CORRECTED: read_value = table_corrected;
      ADDRESS_TABLE_UNCORRECTABLE: read_value = table_uncorrectable;
      ADDRESS_FAULT_INFO: read_value = fault_valid ? {18'd0, fault_pid, 2'd0, fault_slice, fault_write, fault_code, 1'b1} : 32'd0;
      ADDRESS_FAULT_ADDR: read_value = fault_valid ? fault_addr[31:0] : 32'd0;
      ADDRESS_FAULT_ADDR_HI: read_value = fault_valid ? {30'd0, fault_addr[33:32]} : 32'd0;
      ADDRESS_INJECT_LO: read_value = inject_mask[31:0];
      ADDRESS_INJECT_HI: read_value = {25'd0, inject_mask[38:32]};
      ADDRESS_INJECT_CTRL: read_value = {30'd0, inject_table_arm, inject_fill_arm};
      default: read_value = 32'd0;
    endcase
  end

  mmu_clock_gate u_read_gate (
    .clk(ctl_clk),
    .enable(~rst_n | read_fire),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    ctl_axi_rdata <= rst_n ? read_value : 32'd0;
  end

endmodule
