module mmu_top (
  input  logic          clk,
  input  logic          clk_div_phase,
  input  logic          rst_n,
  input  logic          rst_ctl_n,
  input  logic          scan_en,
  input  logic          test_mode,
  // chains 16 to 19 of the top are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]   scan_out,

  // cluster slave port 0
  input  logic [3:0]    s0_axi_awid,
  input  logic [33:0]   s0_axi_awaddr,
  input  logic [7:0]    s0_axi_awlen,
  input  logic [2:0]    s0_axi_awsize,
  input  logic [1:0]    s0_axi_awburst,
  input  logic [5:0]    s0_axi_awuser,
  input  logic          s0_axi_awvalid,
  output logic          s0_axi_awready,
  input  logic [255:0]  s0_axi_wdata,
  input  logic [31:0]   s0_axi_wstrb,
  input  logic          s0_axi_wlast,
  input  logic          s0_axi_wvalid,
  output logic          s0_axi_wready,
  output logic [3:0]    s0_axi_bid,
  output logic [1:0]    s0_axi_bresp,
  output logic          s0_axi_bvalid,
  input  logic          s0_axi_bready,
  input  logic [3:0]    s0_axi_arid,
  input  logic [33:0]   s0_axi_araddr,
  input  logic [7:0]    s0_axi_arlen,
  input  logic [2:0]    s0_axi_arsize,
  input  logic [1:0]    s0_axi_arburst,
  input  logic [5:0]    s0_axi_aruser,
  input  logic          s0_axi_arvalid,
  output logic          s0_axi_arready,
  output logic [3:0]    s0_axi_rid,
  output logic [255:0]  s0_axi_rdata,
  output logic [1:0]    s0_axi_rresp,
  output logic          s0_axi_rlast,
  output logic          s0_axi_rvalid,
  input  logic          s0_axi_rready,

  // cluster slave port 1
  input  logic [3:0]    s1_axi_awid,
  input  logic [33:0]   s1_axi_awaddr,
  input  logic [7:0]    s1_axi_awlen,
  input  logic [2:0]    s1_axi_awsize,
  input  logic [1:0]    s1_axi_awburst,
  input  logic [5:0]    s1_axi_awuser,
  input  logic          s1_axi_awvalid,
  output logic          s1_axi_awready,
  input  logic [255:0]  s1_axi_wdata,
  input  logic [31:0]   s1_axi_wstrb,
  input  logic          s1_axi_wlast,
  input  logic          s1_axi_wvalid,
  output logic          s1_axi_wready,
  output logic [3:0]    s1_axi_bid,
  output logic [1:0]    s1_axi_bresp,
  output logic          s1_axi_bvalid,
  input  logic          s1_axi_bready,
  input  logic [3:0]    s1_axi_arid,
  input  logic [33:0]   s1_axi_araddr,
  input  logic [7:0]    s1_axi_arlen,
  input  logic [2:0]    s1_axi_arsize,
  input  logic [1:0]    s1_axi_arburst,
  input  logic [5:0]    s1_axi_aruser,
  input  logic          s1_axi_arvalid,
  output logic          s1_axi_arready,
  output logic [3:0]    s1_axi_rid,
  output logic [255:0]  s1_axi_rdata,
  output logic [1:0]    s1_axi_rresp,
  output logic          s1_axi_rlast,
  output logic          s1_axi_rvalid,
  input  logic          s1_axi_rready,

  // cluster slave port 2
  input  logic [3:0]    s2_axi_awid,
  input  logic [33:0]   s2_axi_awaddr,
  input  logic [7:0]    s2_axi_awlen,
  input  logic [2:0]    s2_axi_awsize,
  input  logic [1:0]    s2_axi_awburst,
  input  logic [5:0]    s2_axi_awuser,
  input  logic          s2_axi_awvalid,
  output logic          s2_axi_awready,
  input  logic [255:0]  s2_axi_wdata,
  input  logic [31:0]   s2_axi_wstrb,
  input  logic          s2_axi_wlast,
  input  logic          s2_axi_wvalid,
  output logic          s2_axi_wready,
  output logic [3:0]    s2_axi_bid,
  output logic [1:0]    s2_axi_bresp,
  output logic          s2_axi_bvalid,
  input  logic          s2_axi_bready,
  input  logic [3:0]    s2_axi_arid,
  input  logic [33:0]   s2_axi_araddr,
  input  logic [7:0]    s2_axi_arlen,
  input  logic [2:0]    s2_axi_arsize,
  input  logic [1:0]    s2_axi_arburst,
  input  logic [5:0]    s2_axi_aruser,
  input  logic          s2_axi_arvalid,
  output logic          s2_axi_arready,
  output logic [3:0]    s2_axi_rid,
  output logic [255:0]  s2_axi_rdata,
  output logic [1:0]    s2_axi_rresp,
  output logic          s2_axi_rlast,
  output logic          s2_axi_rvalid,
  input  logic          s2_axi_rready,

  // cluster slave port 3
  input  logic [3:0]    s3_axi_awid,
  input  logic [33:0]   s3_axi_awaddr,
  input  logic [7:0]    s3_axi_awlen,
  input  logic [2:0]    s3_axi_awsize,
  input  logic [1:0]    s3_axi_awburst,
  input  logic [5:0]    s3_axi_awuser,
  input  logic          s3_axi_awvalid,
  output logic          s3_axi_awready,
  input  logic [255:0]  s3_axi_wdata,
  input  logic [31:0]   s3_axi_wstrb,
  input  logic          s3_axi_wlast,
  input  logic          s3_axi_wvalid,
  output logic          s3_axi_wready,
  output logic [3:0]    s3_axi_bid,
  output logic [1:0]    s3_axi_bresp,
  output logic          s3_axi_bvalid,
  input  logic          s3_axi_bready,
  input  logic [3:0]    s3_axi_arid,
  input  logic [33:0]   s3_axi_araddr,
  input  logic [7:0]    s3_axi_arlen,
  input  logic [2:0]    s3_axi_arsize,
  input  logic [1:0]    s3_axi_arburst,
  input  logic [5:0]    s3_axi_aruser,
  input  logic          s3_axi_arvalid,
  output logic          s3_axi_arready,
  output logic [3:0]    s3_axi_rid,
  output logic [255:0]  s3_axi_rdata,
  output logic [1:0]    s3_axi_rresp,
  output logic          s3_axi_rlast,
  output logic          s3_axi_rvalid,
  input  logic          s3_axi_rready,

  // fabric master port 0
  output logic [3:0]    m0_axi_awid,
  output logic [33:0]   m0_axi_awaddr,
  output logic [7:0]    m0_axi_awlen,
  output logic [2:0]    m0_axi_awsize,
  output logic [1:0]    m0_axi_awburst,
  output logic          m0_axi_awvalid,
  input  logic          m0_axi_awready,
  output logic [255:0]  m0_axi_wdata,
  output logic [31:0]   m0_axi_wstrb,
  output logic          m0_axi_wlast,
  output logic          m0_axi_wvalid,
  input  logic          m0_axi_wready,
  input  logic [3:0]    m0_axi_bid,
  input  logic [1:0]    m0_axi_bresp,
  input  logic          m0_axi_bvalid,
  output logic          m0_axi_bready,
  output logic [3:0]    m0_axi_arid,
  output logic [33:0]   m0_axi_araddr,
  output logic [7:0]    m0_axi_arlen,
  output logic [2:0]    m0_axi_arsize,
  output logic [1:0]    m0_axi_arburst,
  output logic          m0_axi_arvalid,
  input  logic          m0_axi_arready,
  input  logic [3:0]    m0_axi_rid,
  input  logic [255:0]  m0_axi_rdata,
  input  logic [1:0]    m0_axi_rresp,
  input  logic          m0_axi_rlast,
  input  logic          m0_axi_rvalid,
  output logic          m0_axi_rready,

  // fabric master port 1
  output logic [3:0]    m1_axi_awid,
  output logic [33:0]   m1_axi_awaddr,
  output logic [7:0]    m1_axi_awlen,
  output logic [2:0]    m1_axi_awsize,
  output logic [1:0]    m1_axi_awburst,
  output logic          m1_axi_awvalid,
  input  logic          m1_axi_awready,
  output logic [255:0]  m1_axi_wdata,
  output logic [31:0]   m1_axi_wstrb,
  output logic          m1_axi_wlast,
  output logic          m1_axi_wvalid,
  input  logic          m1_axi_wready,
  input  logic [3:0]    m1_axi_bid,
  input  logic [1:0]    m1_axi_bresp,
  input  logic          m1_axi_bvalid,
  output logic          m1_axi_bready,
  output logic [3:0]    m1_axi_arid,
  output logic [33:0]   m1_axi_araddr,
  output logic [7:0]    m1_axi_arlen,
  output logic [2:0]    m1_axi_arsize,
  output logic [1:0]    m1_axi_arburst,
  output logic          m1_axi_arvalid,
  input  logic          m1_axi_arready,
  input  logic [3:0]    m1_axi_rid,
  input  logic [255:0]  m1_axi_rdata,
  input  logic [1:0]    m1_axi_rresp,
  input  logic          m1_axi_rlast,
  input  logic          m1_axi_rvalid,
  output logic          m1_axi_rready,

  // fabric master port 2
  output logic [3:0]    m2_axi_awid,
  output logic [33:0]   m2_axi_awaddr,
  output logic [7:0]    m2_axi_awlen,
  output logic [2:0]    m2_axi_awsize,
  output logic [1:0]    m2_axi_awburst,
  output logic          m2_axi_awvalid,
  input  logic          m2_axi_awready,
  output logic [255:0]  m2_axi_wdata,
  output logic [31:0]   m2_axi_wstrb,
  output logic          m2_axi_wlast,
  output logic          m2_axi_wvalid,
  input  logic          m2_axi_wready,
  input  logic [3:0]    m2_axi_bid,
  input  logic [1:0]    m2_axi_bresp,
  input  logic          m2_axi_bvalid,
  output logic          m2_axi_bready,
  output logic [3:0]    m2_axi_arid,
  output logic [33:0]   m2_axi_araddr,
  output logic [7:0]    m2_axi_arlen,
  output logic [2:0]    m2_axi_arsize,
  output logic [1:0]    m2_axi_arburst,
  output logic          m2_axi_arvalid,
  input  logic          m2_axi_arready,
  input  logic [3:0]    m2_axi_rid,
  input  logic [255:0]  m2_axi_rdata,
  input  logic [1:0]    m2_axi_rresp,
  input  logic          m2_axi_rlast,
  input  logic          m2_axi_rvalid,
  output logic          m2_axi_rready,

  // fabric master port 3
  output logic [3:0]    m3_axi_awid,
  output logic [33:0]   m3_axi_awaddr,
  output logic [7:0]    m3_axi_awlen,
  output logic [2:0]    m3_axi_awsize,
  output logic [1:0]    m3_axi_awburst,
  output logic          m3_axi_awvalid,
  input  logic          m3_axi_awready,
  output logic [255:0]  m3_axi_wdata,
  output logic [31:0]   m3_axi_wstrb,
  output logic          m3_axi_wlast,
  output logic          m3_axi_wvalid,
  input  logic          m3_axi_wready,
  input  logic [3:0]    m3_axi_bid,
  input  logic [1:0]    m3_axi_bresp,
  input  logic          m3_axi_bvalid,
  output logic          m3_axi_bready,
  output logic [3:0]    m3_axi_arid,
  output logic [33:0]   m3_axi_araddr,
  output logic [7:0]    m3_axi_arlen,
  output logic [2:0]    m3_axi_arsize,
  output logic [1:0]    m3_axi_arburst,
  output logic          m3_axi_arvalid,
  input  logic          m3_axi_arready,
  input  logic [3:0]    m3_axi_rid,
  input  logic [255:0]  m3_axi_rdata,
  input  logic [1:0]    m3_axi_rresp,
  input  logic          m3_axi_rlast,
  input  logic          m3_axi_rvalid,
  output logic          m3_axi_rready,

  // control port
  input  logic [11:0]   ctl_axi_awaddr,
  input  logic          ctl_axi_awvalid,
  output logic          ctl_axi_awready,
  input  logic [31:0]   ctl_axi_wdata,
  input  logic [3:0]    ctl_axi_wstrb,
  input  logic          ctl_axi_wvalid,
  output logic          ctl_axi_wready,
  output logic [1:0]    ctl_axi_bresp,
  output logic          ctl_axi_bvalid,
  input  logic          ctl_axi_bready,
  input  logic [11:0]   ctl_axi_araddr,
  input  logic          ctl_axi_arvalid,
  output logic          ctl_axi_arready,
  output logic [31:0]   ctl_axi_rdata,
  output logic [1:0]    ctl_axi_rresp,
  output logic          ctl_axi_rvalid,
  input  logic          ctl_axi_rready,
  output logic          ctl_irq
);

  // clock and resets
  logic phase_early;
  logic phase_late;
  logic ctl_clk;
  logic core_rst_n;
  logic control_reset_in_n;
  logic ctl_rst_n;

  // the gate's enable registers have no reset, so ctl_clk runs through every reset
  always_ff @(posedge clk) begin
    phase_early <= clk_div_phase;
    phase_late <= phase_early;
  end

  mmu_clock_gate u_ctl_clock_gate (
    .clk(clk),
    .enable(phase_late),
    .test_enable(test_mode),
    .gated_clk(ctl_clk)
  );

  mmu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // the core reset enters the control synchronizer too, so every control output is gated by a ctl_clk register alone
  assign control_reset_in_n = rst_ctl_n & rst_n;

  mmu_reset_sync u_control_reset_sync (
    .clk(ctl_clk),
    .rst_in_n(control_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(ctl_rst_n)
  );

  // slice to walker, shootdown engine and status
  logic [3:0]       walk_valid;
  logic [3:0]       walk_ready;
  logic [3:0][5:0]  walk_pid;
  logic [3:0][12:0] walk_vpn;
  logic             fill_valid;
  logic [5:0]       fill_pid;
  logic [12:2]      fill_vpn;
  logic [7:0]       fill_status;
  logic [51:0]      fill_pfn;
  logic [3:0]       fill_read;
  logic [3:0]       fill_write;
  logic [33:0]      fill_flip;
  logic             sd_req;
  logic [5:0]       sd_pid;
  logic [12:0]      sd_first;
  logic [12:0]      sd_last;
  logic [3:0]       sd_scan_done;
  logic [3:0]       sd_drained;
  logic [3:0]       stat_ready;
  logic [3:0]       stat_ecc_error;
  logic [3:0]       stat_fault_valid;
  logic [3:0][1:0]  stat_fault_code;
  logic [3:0]       stat_fault_write;
  logic [3:0][5:0]  stat_fault_pid;
  logic [3:0][33:0] stat_fault_addr;

  // west handshake outputs before the reset gate
  logic [3:0]       slice_awready;
  logic [3:0]       slice_wready;
  logic [3:0]       slice_bvalid;
  logic [3:0]       slice_arready;
  logic [3:0]       slice_rvalid;

  // slice master ports to the east register slices
  logic [3:0][3:0]  east_awid;
  logic [3:0][33:0] east_awaddr;
  logic [3:0][7:0]  east_awlen;
  logic [3:0][2:0]  east_awsize;
  logic [3:0][1:0]  east_awburst;
  logic [3:0]       east_awvalid;
  logic [3:0]       east_awready;
  logic [3:0][255:0] east_wdata;
  logic [3:0][31:0] east_wstrb;
  logic [3:0]       east_wlast;
  logic [3:0]       east_wvalid;
  logic [3:0]       east_wready;
  logic [3:0][3:0]  east_bid;
  logic [3:0][1:0]  east_bresp;
  logic [3:0]       east_bvalid;
  logic [3:0]       east_bready;
  logic [3:0][3:0]  east_arid;
  logic [3:0][33:0] east_araddr;
  logic [3:0][7:0]  east_arlen;
  logic [3:0][2:0]  east_arsize;
  logic [3:0][1:0]  east_arburst;
  logic [3:0]       east_arvalid;
  logic [3:0]       east_arready;
  logic [3:0][3:0]  east_rid;
  logic [3:0][255:0] east_rdata;
  logic [3:0][1:0]  east_rresp;
  logic [3:0]       east_rlast;
  logic [3:0]       east_rvalid;
  logic [3:0]       east_rready;

  // slice 0
  mmu_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .s_axi_awid(s0_axi_awid),
    .s_axi_awaddr(s0_axi_awaddr),
    .s_axi_awlen(s0_axi_awlen),
    .s_axi_awsize(s0_axi_awsize),
    .s_axi_awburst(s0_axi_awburst),
    .s_axi_awuser(s0_axi_awuser),
    .s_axi_awvalid(s0_axi_awvalid),
    .s_axi_awready(slice_awready[0]),
    .s_axi_wdata(s0_axi_wdata),
    .s_axi_wstrb(s0_axi_wstrb),
    .s_axi_wlast(s0_axi_wlast),
    .s_axi_wvalid(s0_axi_wvalid),
    .s_axi_wready(slice_wready[0]),
    .s_axi_bid(s0_axi_bid),
    .s_axi_bresp(s0_axi_bresp),
    .s_axi_bvalid(slice_bvalid[0]),
    .s_axi_bready(s0_axi_bready),
    .s_axi_arid(s0_axi_arid),
    .s_axi_araddr(s0_axi_araddr),
    .s_axi_arlen(s0_axi_arlen),
    .s_axi_arsize(s0_axi_arsize),
    .s_axi_arburst(s0_axi_arburst),
    .s_axi_aruser(s0_axi_aruser),
    .s_axi_arvalid(s0_axi_arvalid),
    .s_axi_arready(slice_arready[0]),
    .s_axi_rid(s0_axi_rid),
    .s_axi_rdata(s0_axi_rdata),
    .s_axi_rresp(s0_axi_rresp),
    .s_axi_rlast(s0_axi_rlast),
    .s_axi_rvalid(slice_rvalid[0]),
    .s_axi_rready(s0_axi_rready),
    .m_axi_awid(east_awid[0]),
    .m_axi_awaddr(east_awaddr[0]),
    .m_axi_awlen(east_awlen[0]),
    .m_axi_awsize(east_awsize[0]),
    .m_axi_awburst(east_awburst[0]),
    .m_axi_awvalid(east_awvalid[0]),
    .m_axi_awready(east_awready[0]),
    .m_axi_wdata(east_wdata[0]),
    .m_axi_wstrb(east_wstrb[0]),
    .m_axi_wlast(east_wlast[0]),
    .m_axi_wvalid(east_wvalid[0]),
    .m_axi_wready(east_wready[0]),
    .m_axi_bid(east_bid[0]),
    .m_axi_bresp(east_bresp[0]),
    .m_axi_bvalid(east_bvalid[0]),
    .m_axi_bready(east_bready[0]),
    .m_axi_arid(east_arid[0]),
    .m_axi_araddr(east_araddr[0]),
    .m_axi_arlen(east_arlen[0]),
    .m_axi_arsize(east_arsize[0]),
    .m_axi_arburst(east_arburst[0]),
    .m_axi_arvalid(east_arvalid[0]),
    .m_axi_arready(east_arready[0]),
    .m_axi_rid(east_rid[0]),
    .m_axi_rdata(east_rdata[0]),
    .m_axi_rresp(east_rresp[0]),
    .m_axi_rlast(east_rlast[0]),
    .m_axi_rvalid(east_rvalid[0]),
    .m_axi_rready(east_rready[0]),
    .walk_valid(walk_valid[0]),
    .walk_ready(walk_ready[0]),
    .walk_pid(walk_pid[0]),
    .walk_vpn(walk_vpn[0]),
    .fill_valid(fill_valid),
    .fill_pid(fill_pid),
    .fill_vpn(fill_vpn),
    .fill_status(fill_status),
    .fill_pfn(fill_pfn),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .fill_flip(fill_flip),
    .sd_req(sd_req),
    .sd_pid(sd_pid),
    .sd_first(sd_first),
    .sd_last(sd_last),
    .sd_scan_done(sd_scan_done[0]),
    .sd_drained(sd_drained[0]),
    .stat_ready(stat_ready[0]),
    .stat_ecc_error(stat_ecc_error[0]),
    .stat_fault_valid(stat_fault_valid[0]),
    .stat_fault_code(stat_fault_code[0]),
    .stat_fault_write(stat_fault_write[0]),
    .stat_fault_pid(stat_fault_pid[0]),
    .stat_fault_addr(stat_fault_addr[0])
  );

  assign s0_axi_awready = slice_awready[0] & core_rst_n;
  assign s0_axi_wready = slice_wready[0] & core_rst_n;
  assign s0_axi_bvalid = slice_bvalid[0] & core_rst_n;
  assign s0_axi_arready = slice_arready[0] & core_rst_n;
  assign s0_axi_rvalid = slice_rvalid[0] & core_rst_n;

  mmu_top_east_port u_east0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .slice_awid(east_awid[0]),
    .slice_awaddr(east_awaddr[0]),
    .slice_awlen(east_awlen[0]),
    .slice_awsize(east_awsize[0]),
    .slice_awburst(east_awburst[0]),
    .slice_awvalid(east_awvalid[0]),
    .slice_awready(east_awready[0]),
    .slice_wdata(east_wdata[0]),
    .slice_wstrb(east_wstrb[0]),
    .slice_wlast(east_wlast[0]),
    .slice_wvalid(east_wvalid[0]),
    .slice_wready(east_wready[0]),
    .slice_bid(east_bid[0]),
    .slice_bresp(east_bresp[0]),
    .slice_bvalid(east_bvalid[0]),
    .slice_bready(east_bready[0]),
    .slice_arid(east_arid[0]),
    .slice_araddr(east_araddr[0]),
    .slice_arlen(east_arlen[0]),
    .slice_arsize(east_arsize[0]),
    .slice_arburst(east_arburst[0]),
    .slice_arvalid(east_arvalid[0]),
    .slice_arready(east_arready[0]),
    .slice_rid(east_rid[0]),
    .slice_rdata(east_rdata[0]),
    .slice_rresp(east_rresp[0]),
    .slice_rlast(east_rlast[0]),
    .slice_rvalid(east_rvalid[0]),
    .slice_rready(east_rready[0]),
    .m_axi_awid(m0_axi_awid),
    .m_axi_awaddr(m0_axi_awaddr),
    .m_axi_awlen(m0_axi_awlen),
    .m_axi_awsize(m0_axi_awsize),
    .m_axi_awburst(m0_axi_awburst),
    .m_axi_awvalid(m0_axi_awvalid),
    .m_axi_awready(m0_axi_awready),
    .m_axi_wdata(m0_axi_wdata),
    .m_axi_wstrb(m0_axi_wstrb),
    .m_axi_wlast(m0_axi_wlast),
    .m_axi_wvalid(m0_axi_wvalid),
    .m_axi_wready(m0_axi_wready),
    .m_axi_bid(m0_axi_bid),
    .m_axi_bresp(m0_axi_bresp),
    .m_axi_bvalid(m0_axi_bvalid),
    .m_axi_bready(m0_axi_bready),
    .m_axi_arid(m0_axi_arid),
    .m_axi_araddr(m0_axi_araddr),
    .m_axi_arlen(m0_axi_arlen),
    .m_axi_arsize(m0_axi_arsize),
    .m_axi_arburst(m0_axi_arburst),
    .m_axi_arvalid(m0_axi_arvalid),
    .m_axi_arready(m0_axi_arready),
    .m_axi_rid(m0_axi_rid),
    .m_axi_rdata(m0_axi_rdata),
    .m_axi_rresp(m0_axi_rresp),
    .m_axi_rlast(m0_axi_rlast),
    .m_axi_rvalid(m0_axi_rvalid),
    .m_axi_rready(m0_axi_rready)
  );

  // slice 1
  mmu_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .s_axi_awid(s1_axi_awid),
    .s_axi_awaddr(s1_axi_awaddr),
    .s_axi_awlen(s1_axi_awlen),
    .s_axi_awsize(s1_axi_awsize),
    .s_axi_awburst(s1_axi_awburst),
    .s_axi_awuser(s1_axi_awuser),
    .s_axi_awvalid(s1_axi_awvalid),
    .s_axi_awready(slice_awready[1]),
    .s_axi_wdata(s1_axi_wdata),
    .s_axi_wstrb(s1_axi_wstrb),
    .s_axi_wlast(s1_axi_wlast),
    .s_axi_wvalid(s1_axi_wvalid),
    .s_axi_wready(slice_wready[1]),
    .s_axi_bid(s1_axi_bid),
    .s_axi_bresp(s1_axi_bresp),
    .s_axi_bvalid(slice_bvalid[1]),
    .s_axi_bready(s1_axi_bready),
    .s_axi_arid(s1_axi_arid),
    .s_axi_araddr(s1_axi_araddr),
    .s_axi_arlen(s1_axi_arlen),
    .s_axi_arsize(s1_axi_arsize),
    .s_axi_arburst(s1_axi_arburst),
    .s_axi_aruser(s1_axi_aruser),
    .s_axi_arvalid(s1_axi_arvalid),
    .s_axi_arready(slice_arready[1]),
    .s_axi_rid(s1_axi_rid),
    .s_axi_rdata(s1_axi_rdata),
    .s_axi_rresp(s1_axi_rresp),
    .s_axi_rlast(s1_axi_rlast),
    .s_axi_rvalid(slice_rvalid[1]),
    .s_axi_rready(s1_axi_rready),
    .m_axi_awid(east_awid[1]),
    .m_axi_awaddr(east_awaddr[1]),
    .m_axi_awlen(east_awlen[1]),
    .m_axi_awsize(east_awsize[1]),
    .m_axi_awburst(east_awburst[1]),
    .m_axi_awvalid(east_awvalid[1]),
    .m_axi_awready(east_awready[1]),
    .m_axi_wdata(east_wdata[1]),
    .m_axi_wstrb(east_wstrb[1]),
    .m_axi_wlast(east_wlast[1]),
    .m_axi_wvalid(east_wvalid[1]),
    .m_axi_wready(east_wready[1]),
    .m_axi_bid(east_bid[1]),
    .m_axi_bresp(east_bresp[1]),
    .m_axi_bvalid(east_bvalid[1]),
    .m_axi_bready(east_bready[1]),
    .m_axi_arid(east_arid[1]),
    .m_axi_araddr(east_araddr[1]),
    .m_axi_arlen(east_arlen[1]),
    .m_axi_arsize(east_arsize[1]),
    .m_axi_arburst(east_arburst[1]),
    .m_axi_arvalid(east_arvalid[1]),
    .m_axi_arready(east_arready[1]),
    .m_axi_rid(east_rid[1]),
    .m_axi_rdata(east_rdata[1]),
    .m_axi_rresp(east_rresp[1]),
    .m_axi_rlast(east_rlast[1]),
    .m_axi_rvalid(east_rvalid[1]),
    .m_axi_rready(east_rready[1]),
    .walk_valid(walk_valid[1]),
    .walk_ready(walk_ready[1]),
    .walk_pid(walk_pid[1]),
    .walk_vpn(walk_vpn[1]),
    .fill_valid(fill_valid),
    .fill_pid(fill_pid),
    .fill_vpn(fill_vpn),
    .fill_status(fill_status),
    .fill_pfn(fill_pfn),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .fill_flip(fill_flip),
    .sd_req(sd_req),
    .sd_pid(sd_pid),
    .sd_first(sd_first),
    .sd_last(sd_last),
    .sd_scan_done(sd_scan_done[1]),
    .sd_drained(sd_drained[1]),
    .stat_ready(stat_ready[1]),
    .stat_ecc_error(stat_ecc_error[1]),
    .stat_fault_valid(stat_fault_valid[1]),
    .stat_fault_code(stat_fault_code[1]),
    .stat_fault_write(stat_fault_write[1]),
    .stat_fault_pid(stat_fault_pid[1]),
    .stat_fault_addr(stat_fault_addr[1])
  );

  assign s1_axi_awready = slice_awready[1] & core_rst_n;
  assign s1_axi_wready = slice_wready[1] & core_rst_n;
  assign s1_axi_bvalid = slice_bvalid[1] & core_rst_n;
  assign s1_axi_arready = slice_arready[1] & core_rst_n;
  assign s1_axi_rvalid = slice_rvalid[1] & core_rst_n;

  mmu_top_east_port u_east1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .slice_awid(east_awid[1]),
    .slice_awaddr(east_awaddr[1]),
    .slice_awlen(east_awlen[1]),
    .slice_awsize(east_awsize[1]),
    .slice_awburst(east_awburst[1]),
    .slice_awvalid(east_awvalid[1]),
    .slice_awready(east_awready[1]),
    .slice_wdata(east_wdata[1]),
    .slice_wstrb(east_wstrb[1]),
    .slice_wlast(east_wlast[1]),
    .slice_wvalid(east_wvalid[1]),
    .slice_wready(east_wready[1]),
    .slice_bid(east_bid[1]),
    .slice_bresp(east_bresp[1]),
    .slice_bvalid(east_bvalid[1]),
    .slice_bready(east_bready[1]),
    .slice_arid(east_arid[1]),
    .slice_araddr(east_araddr[1]),
    .slice_arlen(east_arlen[1]),
    .slice_arsize(east_arsize[1]),
    .slice_arburst(east_arburst[1]),
    .slice_arvalid(east_arvalid[1]),
    .slice_arready(east_arready[1]),
    .slice_rid(east_rid[1]),
    .slice_rdata(east_rdata[1]),
    .slice_rresp(east_rresp[1]),
    .slice_rlast(east_rlast[1]),
    .slice_rvalid(east_rvalid[1]),
    .slice_rready(east_rready[1]),
    .m_axi_awid(m1_axi_awid),
    .m_axi_awaddr(m1_axi_awaddr),
    .m_axi_awlen(m1_axi_awlen),
    .m_axi_awsize(m1_axi_awsize),
    .m_axi_awburst(m1_axi_awburst),
    .m_axi_awvalid(m1_axi_awvalid),
    .m_axi_awready(m1_axi_awready),
    .m_axi_wdata(m1_axi_wdata),
    .m_axi_wstrb(m1_axi_wstrb),
    .m_axi_wlast(m1_axi_wlast),
    .m_axi_wvalid(m1_axi_wvalid),
    .m_axi_wready(m1_axi_wready),
    .m_axi_bid(m1_axi_bid),
    .m_axi_bresp(m1_axi_bresp),
    .m_axi_bvalid(m1_axi_bvalid),
    .m_axi_bready(m1_axi_bready),
    .m_axi_arid(m1_axi_arid),
    .m_axi_araddr(m1_axi_araddr),
    .m_axi_arlen(m1_axi_arlen),
    .m_axi_arsize(m1_axi_arsize),
    .m_axi_arburst(m1_axi_arburst),
    .m_axi_arvalid(m1_axi_arvalid),
    .m_axi_arready(m1_axi_arready),
    .m_axi_rid(m1_axi_rid),
    .m_axi_rdata(m1_axi_rdata),
    .m_axi_rresp(m1_axi_rresp),
    .m_axi_rlast(m1_axi_rlast),
    .m_axi_rvalid(m1_axi_rvalid),
    .m_axi_rready(m1_axi_rready)
  );

  // slice 2
  mmu_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .s_axi_awid(s2_axi_awid),
    .s_axi_awaddr(s2_axi_awaddr),
    .s_axi_awlen(s2_axi_awlen),
    .s_axi_awsize(s2_axi_awsize),
    .s_axi_awburst(s2_axi_awburst),
    .s_axi_awuser(s2_axi_awuser),
    .s_axi_awvalid(s2_axi_awvalid),
    .s_axi_awready(slice_awready[2]),
    .s_axi_wdata(s2_axi_wdata),
    .s_axi_wstrb(s2_axi_wstrb),
    .s_axi_wlast(s2_axi_wlast),
    .s_axi_wvalid(s2_axi_wvalid),
    .s_axi_wready(slice_wready[2]),
    .s_axi_bid(s2_axi_bid),
    .s_axi_bresp(s2_axi_bresp),
    .s_axi_bvalid(slice_bvalid[2]),
    .s_axi_bready(s2_axi_bready),
    .s_axi_arid(s2_axi_arid),
    .s_axi_araddr(s2_axi_araddr),
    .s_axi_arlen(s2_axi_arlen),
    .s_axi_arsize(s2_axi_arsize),
    .s_axi_arburst(s2_axi_arburst),
    .s_axi_aruser(s2_axi_aruser),
    .s_axi_arvalid(s2_axi_arvalid),
    .s_axi_arready(slice_arready[2]),
    .s_axi_rid(s2_axi_rid),
    .s_axi_rdata(s2_axi_rdata),
    .s_axi_rresp(s2_axi_rresp),
    .s_axi_rlast(s2_axi_rlast),
    .s_axi_rvalid(slice_rvalid[2]),
    .s_axi_rready(s2_axi_rready),
    .m_axi_awid(east_awid[2]),
    .m_axi_awaddr(east_awaddr[2]),
    .m_axi_awlen(east_awlen[2]),
    .m_axi_awsize(east_awsize[2]),
    .m_axi_awburst(east_awburst[2]),
    .m_axi_awvalid(east_awvalid[2]),
    .m_axi_awready(east_awready[2]),
    .m_axi_wdata(east_wdata[2]),
    .m_axi_wstrb(east_wstrb[2]),
    .m_axi_wlast(east_wlast[2]),
    .m_axi_wvalid(east_wvalid[2]),
    .m_axi_wready(east_wready[2]),
    .m_axi_bid(east_bid[2]),
    .m_axi_bresp(east_bresp[2]),
    .m_axi_bvalid(east_bvalid[2]),
    .m_axi_bready(east_bready[2]),
    .m_axi_arid(east_arid[2]),
    .m_axi_araddr(east_araddr[2]),
    .m_axi_arlen(east_arlen[2]),
    .m_axi_arsize(east_arsize[2]),
    .m_axi_arburst(east_arburst[2]),
    .m_axi_arvalid(east_arvalid[2]),
    .m_axi_arready(east_arready[2]),
    .m_axi_rid(east_rid[2]),
    .m_axi_rdata(east_rdata[2]),
    .m_axi_rresp(east_rresp[2]),
    .m_axi_rlast(east_rlast[2]),
    .m_axi_rvalid(east_rvalid[2]),
    .m_axi_rready(east_rready[2]),
    .walk_valid(walk_valid[2]),
    .walk_ready(walk_ready[2]),
    .walk_pid(walk_pid[2]),
    .walk_vpn(walk_vpn[2]),
    .fill_valid(fill_valid),
    .fill_pid(fill_pid),
    .fill_vpn(fill_vpn),
    .fill_status(fill_status),
    .fill_pfn(fill_pfn),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .fill_flip(fill_flip),
    .sd_req(sd_req),
    .sd_pid(sd_pid),
    .sd_first(sd_first),
    .sd_last(sd_last),
    .sd_scan_done(sd_scan_done[2]),
    .sd_drained(sd_drained[2]),
    .stat_ready(stat_ready[2]),
    .stat_ecc_error(stat_ecc_error[2]),
    .stat_fault_valid(stat_fault_valid[2]),
    .stat_fault_code(stat_fault_code[2]),
    .stat_fault_write(stat_fault_write[2]),
    .stat_fault_pid(stat_fault_pid[2]),
    .stat_fault_addr(stat_fault_addr[2])
  );

  assign s2_axi_awready = slice_awready[2] & core_rst_n;
  assign s2_axi_wready = slice_wready[2] & core_rst_n;
  assign s2_axi_bvalid = slice_bvalid[2] & core_rst_n;
  assign s2_axi_arready = slice_arready[2] & core_rst_n;
  assign s2_axi_rvalid = slice_rvalid[2] & core_rst_n;

  mmu_top_east_port u_east2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .slice_awid(east_awid[2]),
    .slice_awaddr(east_awaddr[2]),
    .slice_awlen(east_awlen[2]),
    .slice_awsize(east_awsize[2]),
    .slice_awburst(east_awburst[2]),
    .slice_awvalid(east_awvalid[2]),
    .slice_awready(east_awready[2]),
    .slice_wdata(east_wdata[2]),
    .slice_wstrb(east_wstrb[2]),
    .slice_wlast(east_wlast[2]),
    .slice_wvalid(east_wvalid[2]),
    .slice_wready(east_wready[2]),
    .slice_bid(east_bid[2]),
    .slice_bresp(east_bresp[2]),
    .slice_bvalid(east_bvalid[2]),
    .slice_bready(east_bready[2]),
    .slice_arid(east_arid[2]),
    .slice_araddr(east_araddr[2]),
    .slice_arlen(east_arlen[2]),
    .slice_arsize(east_arsize[2]),
    .slice_arburst(east_arburst[2]),
    .slice_arvalid(east_arvalid[2]),
    .slice_arready(east_arready[2]),
    .slice_rid(east_rid[2]),
    .slice_rdata(east_rdata[2]),
    .slice_rresp(east_rresp[2]),
    .slice_rlast(east_rlast[2]),
    .slice_rvalid(east_rvalid[2]),
    .slice_rready(east_rready[2]),
    .m_axi_awid(m2_axi_awid),
    .m_axi_awaddr(m2_axi_awaddr),
    .m_axi_awlen(m2_axi_awlen),
    .m_axi_awsize(m2_axi_awsize),
    .m_axi_awburst(m2_axi_awburst),
    .m_axi_awvalid(m2_axi_awvalid),
    .m_axi_awready(m2_axi_awready),
    .m_axi_wdata(m2_axi_wdata),
    .m_axi_wstrb(m2_axi_wstrb),
    .m_axi_wlast(m2_axi_wlast),
    .m_axi_wvalid(m2_axi_wvalid),
    .m_axi_wready(m2_axi_wready),
    .m_axi_bid(m2_axi_bid),
    .m_axi_bresp(m2_axi_bresp),
    .m_axi_bvalid(m2_axi_bvalid),
    .m_axi_bready(m2_axi_bready),
    .m_axi_arid(m2_axi_arid),
    .m_axi_araddr(m2_axi_araddr),
    .m_axi_arlen(m2_axi_arlen),
    .m_axi_arsize(m2_axi_arsize),
    .m_axi_arburst(m2_axi_arburst),
    .m_axi_arvalid(m2_axi_arvalid),
    .m_axi_arready(m2_axi_arready),
    .m_axi_rid(m2_axi_rid),
    .m_axi_rdata(m2_axi_rdata),
    .m_axi_rresp(m2_axi_rresp),
    .m_axi_rlast(m2_axi_rlast),
    .m_axi_rvalid(m2_axi_rvalid),
    .m_axi_rready(m2_axi_rready)
  );

  // slice 3
  mmu_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .s_axi_awid(s3_axi_awid),
    .s_axi_awaddr(s3_axi_awaddr),
    .s_axi_awlen(s3_axi_awlen),
    .s_axi_awsize(s3_axi_awsize),
    .s_axi_awburst(s3_axi_awburst),
    .s_axi_awuser(s3_axi_awuser),
    .s_axi_awvalid(s3_axi_awvalid),
    .s_axi_awready(slice_awready[3]),
    .s_axi_wdata(s3_axi_wdata),
    .s_axi_wstrb(s3_axi_wstrb),
    .s_axi_wlast(s3_axi_wlast),
    .s_axi_wvalid(s3_axi_wvalid),
    .s_axi_wready(slice_wready[3]),
    .s_axi_bid(s3_axi_bid),
    .s_axi_bresp(s3_axi_bresp),
    .s_axi_bvalid(slice_bvalid[3]),
    .s_axi_bready(s3_axi_bready),
    .s_axi_arid(s3_axi_arid),
    .s_axi_araddr(s3_axi_araddr),
    .s_axi_arlen(s3_axi_arlen),
    .s_axi_arsize(s3_axi_arsize),
    .s_axi_arburst(s3_axi_arburst),
    .s_axi_aruser(s3_axi_aruser),
    .s_axi_arvalid(s3_axi_arvalid),
    .s_axi_arready(slice_arready[3]),
    .s_axi_rid(s3_axi_rid),
    .s_axi_rdata(s3_axi_rdata),
    .s_axi_rresp(s3_axi_rresp),
    .s_axi_rlast(s3_axi_rlast),
    .s_axi_rvalid(slice_rvalid[3]),
    .s_axi_rready(s3_axi_rready),
    .m_axi_awid(east_awid[3]),
    .m_axi_awaddr(east_awaddr[3]),
    .m_axi_awlen(east_awlen[3]),
    .m_axi_awsize(east_awsize[3]),
    .m_axi_awburst(east_awburst[3]),
    .m_axi_awvalid(east_awvalid[3]),
    .m_axi_awready(east_awready[3]),
    .m_axi_wdata(east_wdata[3]),
    .m_axi_wstrb(east_wstrb[3]),
    .m_axi_wlast(east_wlast[3]),
    .m_axi_wvalid(east_wvalid[3]),
    .m_axi_wready(east_wready[3]),
    .m_axi_bid(east_bid[3]),
    .m_axi_bresp(east_bresp[3]),
    .m_axi_bvalid(east_bvalid[3]),
    .m_axi_bready(east_bready[3]),
    .m_axi_arid(east_arid[3]),
    .m_axi_araddr(east_araddr[3]),
    .m_axi_arlen(east_arlen[3]),
    .m_axi_arsize(east_arsize[3]),
    .m_axi_arburst(east_arburst[3]),
    .m_axi_arvalid(east_arvalid[3]),
    .m_axi_arready(east_arready[3]),
    .m_axi_rid(east_rid[3]),
    .m_axi_rdata(east_rdata[3]),
    .m_axi_rresp(east_rresp[3]),
    .m_axi_rlast(east_rlast[3]),
    .m_axi_rvalid(east_rvalid[3]),
    .m_axi_rready(east_rready[3]),
    .walk_valid(walk_valid[3]),
    .walk_ready(walk_ready[3]),
    .walk_pid(walk_pid[3]),
    .walk_vpn(walk_vpn[3]),
    .fill_valid(fill_valid),
    .fill_pid(fill_pid),
    .fill_vpn(fill_vpn),
    .fill_status(fill_status),
    .fill_pfn(fill_pfn),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .fill_flip(fill_flip),
    .sd_req(sd_req),
    .sd_pid(sd_pid),
    .sd_first(sd_first),
    .sd_last(sd_last),
    .sd_scan_done(sd_scan_done[3]),
    .sd_drained(sd_drained[3]),
    .stat_ready(stat_ready[3]),
    .stat_ecc_error(stat_ecc_error[3]),
    .stat_fault_valid(stat_fault_valid[3]),
    .stat_fault_code(stat_fault_code[3]),
    .stat_fault_write(stat_fault_write[3]),
    .stat_fault_pid(stat_fault_pid[3]),
    .stat_fault_addr(stat_fault_addr[3])
  );

  assign s3_axi_awready = slice_awready[3] & core_rst_n;
  assign s3_axi_wready = slice_wready[3] & core_rst_n;
  assign s3_axi_bvalid = slice_bvalid[3] & core_rst_n;
  assign s3_axi_arready = slice_arready[3] & core_rst_n;
  assign s3_axi_rvalid = slice_rvalid[3] & core_rst_n;

  mmu_top_east_port u_east3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .slice_awid(east_awid[3]),
    .slice_awaddr(east_awaddr[3]),
    .slice_awlen(east_awlen[3]),
    .slice_awsize(east_awsize[3]),
    .slice_awburst(east_awburst[3]),
    .slice_awvalid(east_awvalid[3]),
    .slice_awready(east_awready[3]),
    .slice_wdata(east_wdata[3]),
    .slice_wstrb(east_wstrb[3]),
    .slice_wlast(east_wlast[3]),
    .slice_wvalid(east_wvalid[3]),
    .slice_wready(east_wready[3]),
    .slice_bid(east_bid[3]),
    .slice_bresp(east_bresp[3]),
    .slice_bvalid(east_bvalid[3]),
    .slice_bready(east_bready[3]),
    .slice_arid(east_arid[3]),
    .slice_araddr(east_araddr[3]),
    .slice_arlen(east_arlen[3]),
    .slice_arsize(east_arsize[3]),
    .slice_arburst(east_arburst[3]),
    .slice_arvalid(east_arvalid[3]),
    .slice_arready(east_arready[3]),
    .slice_rid(east_rid[3]),
    .slice_rdata(east_rdata[3]),
    .slice_rresp(east_rresp[3]),
    .slice_rlast(east_rlast[3]),
    .slice_rvalid(east_rvalid[3]),
    .slice_rready(east_rready[3]),
    .m_axi_awid(m3_axi_awid),
    .m_axi_awaddr(m3_axi_awaddr),
    .m_axi_awlen(m3_axi_awlen),
    .m_axi_awsize(m3_axi_awsize),
    .m_axi_awburst(m3_axi_awburst),
    .m_axi_awvalid(m3_axi_awvalid),
    .m_axi_awready(m3_axi_awready),
    .m_axi_wdata(m3_axi_wdata),
    .m_axi_wstrb(m3_axi_wstrb),
    .m_axi_wlast(m3_axi_wlast),
    .m_axi_wvalid(m3_axi_wvalid),
    .m_axi_wready(m3_axi_wready),
    .m_axi_bid(m3_axi_bid),
    .m_axi_bresp(m3_axi_bresp),
    .m_axi_bvalid(m3_axi_bvalid),
    .m_axi_bready(m3_axi_bready),
    .m_axi_arid(m3_axi_arid),
    .m_axi_araddr(m3_axi_araddr),
    .m_axi_arlen(m3_axi_arlen),
    .m_axi_arsize(m3_axi_arsize),
    .m_axi_arburst(m3_axi_arburst),
    .m_axi_arvalid(m3_axi_arvalid),
    .m_axi_arready(m3_axi_arready),
    .m_axi_rid(m3_axi_rid),
    .m_axi_rdata(m3_axi_rdata),
    .m_axi_rresp(m3_axi_rresp),
    .m_axi_rlast(m3_axi_rlast),
    .m_axi_rvalid(m3_axi_rvalid),
    .m_axi_rready(m3_axi_rready)
  );

  // walk requests
  logic             take_walks;
  logic             grant_enable;
  logic             grant_valid;
  logic [2:0]       grant_slot;
  logic [10:0]      grant_directory_address;
  logic             release_valid;
  logic [2:0]       release_slot;
  logic [7:0][5:0]  entry_pid;
  logic [7:0][10:0] entry_group;
  logic             walks_in_flight;
  logic             tables_ready;
  logic             access_start;

  // a table access takes the slot of one walk start
  assign grant_enable = tables_ready & ~access_start;

  mmu_top_walk_arbiter u_walk_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_pid(walk_pid),
    .walk_vpn(walk_vpn),
    .take_enable(take_walks),
    .grant_enable(grant_enable),
    .grant_valid(grant_valid),
    .grant_slot(grant_slot),
    .grant_directory_address(grant_directory_address),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .entry_pid(entry_pid),
    .entry_group(entry_group),
    .walks_in_flight(walks_in_flight)
  );

  // table access from the control port
  logic        table_request;
  logic        table_request_write;
  logic        table_request_leaf;
  logic [12:0] table_index;
  logic [31:0] table_wdata;
  logic        inject_fill_arm;
  logic        inject_table_arm;
  logic [38:0] inject_mask;
  logic        table_busy;
  logic        table_acknowledge;
  logic        table_injected;
  logic [31:0] table_result_data;
  logic [1:0]  table_result_status;
  logic        access_leaf;
  logic        access_write;
  logic [1:0]  access_bank;
  logic [10:0] access_directory_address;
  logic [10:0] access_leaf_address;
  logic [38:0] access_word;
  logic        access_done;
  logic [31:0] access_data;
  logic [1:0]  access_status;

  mmu_top_table_access u_table_access (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(table_request),
    .request_write(table_request_write),
    .request_leaf(table_request_leaf),
    .request_index(table_index),
    .request_data(table_wdata),
    .inject_arm(inject_table_arm),
    .inject_mask(inject_mask),
    .busy(table_busy),
    .acknowledge(table_acknowledge),
    .injected(table_injected),
    .result_data(table_result_data),
    .result_status(table_result_status),
    .tables_ready(tables_ready),
    .access_start(access_start),
    .access_leaf(access_leaf),
    .access_write(access_write),
    .access_bank(access_bank),
    .access_directory_address(access_directory_address),
    .access_leaf_address(access_leaf_address),
    .access_word(access_word),
    .access_done(access_done),
    .access_data(access_data),
    .access_status(access_status)
  );

  // walk pipeline and table srams
  logic             directory_enable;
  logic             directory_write;
  logic [10:0]      directory_address;
  logic [38:0]      directory_read_data;
  logic [3:0]       leaf_enable;
  logic [3:0]       leaf_write;
  logic [10:0]      leaf_address;
  logic [3:0][38:0] leaf_read_data;
  logic [38:0]      table_write_data;
  logic [4:0]       event_pending;
  logic [4:0]       event_taken;
  logic             inject_made;
  logic [2:0]       corrected_count;
  logic [2:0]       uncorrectable_count;

  mmu_top_walk_pipeline u_walk_pipeline (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .grant_valid(grant_valid),
    .grant_slot(grant_slot),
    .grant_directory_address(grant_directory_address),
    .entry_pid(entry_pid),
    .entry_group(entry_group),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .access_start(access_start),
    .access_leaf(access_leaf),
    .access_write(access_write),
    .access_bank(access_bank),
    .access_directory_address(access_directory_address),
    .access_leaf_address(access_leaf_address),
    .access_word(access_word),
    .access_done(access_done),
    .access_data(access_data),
    .access_status(access_status),
    .tables_ready(tables_ready),
    .directory_enable(directory_enable),
    .directory_write(directory_write),
    .directory_address(directory_address),
    .directory_read_data(directory_read_data),
    .leaf_enable(leaf_enable),
    .leaf_write(leaf_write),
    .leaf_address(leaf_address),
    .leaf_read_data(leaf_read_data),
    .table_write_data(table_write_data),
    .inject_arm(inject_fill_arm),
    .inject_pending(event_pending[4]),
    .inject_mask(inject_mask[33:0]),
    .inject_made(inject_made),
    .fill_valid(fill_valid),
    .fill_pid(fill_pid),
    .fill_vpn(fill_vpn),
    .fill_status(fill_status),
    .fill_pfn(fill_pfn),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .fill_flip(fill_flip),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count)
  );

  mmu_sram_2048x39 u_directory (
    .clk(clk),
    .enable(directory_enable),
    .write(directory_write),
    .address(directory_address),
    .write_data(table_write_data),
    .read_data(directory_read_data)
  );

  mmu_sram_2048x39 u_leaf0 (
    .clk(clk),
    .enable(leaf_enable[0]),
    .write(leaf_write[0]),
    .address(leaf_address),
    .write_data(table_write_data),
    .read_data(leaf_read_data[0])
  );

  mmu_sram_2048x39 u_leaf1 (
    .clk(clk),
    .enable(leaf_enable[1]),
    .write(leaf_write[1]),
    .address(leaf_address),
    .write_data(table_write_data),
    .read_data(leaf_read_data[1])
  );

  mmu_sram_2048x39 u_leaf2 (
    .clk(clk),
    .enable(leaf_enable[2]),
    .write(leaf_write[2]),
    .address(leaf_address),
    .write_data(table_write_data),
    .read_data(leaf_read_data[2])
  );

  mmu_sram_2048x39 u_leaf3 (
    .clk(clk),
    .enable(leaf_enable[3]),
    .write(leaf_write[3]),
    .address(leaf_address),
    .write_data(table_write_data),
    .read_data(leaf_read_data[3])
  );

  // shootdown engine
  logic        shootdown_start;
  logic [5:0]  shootdown_pid;
  logic [12:0] shootdown_first;
  logic [12:0] shootdown_last;
  logic        shootdown_start_acknowledge;
  logic        shootdown_busy;
  logic        shootdown_start_toggle;
  logic        shootdown_done_toggle;
  logic        shootdown_done;

  mmu_top_shootdown u_shootdown (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start_request(shootdown_start),
    .start_pid(shootdown_pid),
    .start_first(shootdown_first),
    .start_last(shootdown_last),
    .start_acknowledge(shootdown_start_acknowledge),
    .tables_ready(tables_ready),
    .walks_in_flight(walks_in_flight),
    .take_walks(take_walks),
    .sd_req(sd_req),
    .sd_pid(sd_pid),
    .sd_first(sd_first),
    .sd_last(sd_last),
    .sd_scan_done(sd_scan_done),
    .sd_drained(sd_drained),
    .busy(shootdown_busy),
    .start_toggle(shootdown_start_toggle),
    .done_toggle(shootdown_done_toggle),
    .done(shootdown_done)
  );

  // counters and fault log
  logic [3:0]  clear_request;
  logic [3:0]  clear_acknowledge;
  logic        slices_ready;
  logic [31:0] way_errors;
  logic [31:0] table_corrected;
  logic [31:0] table_uncorrectable;
  logic        fault_valid;
  logic [1:0]  fault_code;
  logic        fault_write;
  logic [1:0]  fault_slice;
  logic [5:0]  fault_pid;
  logic [33:0] fault_addr;
  logic        fault_logged;

  mmu_top_status u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stat_ready(stat_ready),
    .stat_ecc_error(stat_ecc_error),
    .stat_fault_valid(stat_fault_valid),
    .stat_fault_code(stat_fault_code),
    .stat_fault_write(stat_fault_write),
    .stat_fault_pid(stat_fault_pid),
    .stat_fault_addr(stat_fault_addr),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .clear_request(clear_request),
    .clear_acknowledge(clear_acknowledge),
    .slices_ready(slices_ready),
    .way_errors(way_errors),
    .table_corrected(table_corrected),
    .table_uncorrectable(table_uncorrectable),
    .fault_valid(fault_valid),
    .fault_code(fault_code),
    .fault_write(fault_write),
    .fault_slice(fault_slice),
    .fault_pid(fault_pid),
    .fault_addr(fault_addr),
    .fault_logged(fault_logged)
  );

  // core events held for the control block
  mmu_top_event_hold #(
    .WIDTH(5)
  ) u_event_hold (
    .clk(clk),
    .rst_n(core_rst_n),
    .event_pulse({inject_made, |uncorrectable_count, |corrected_count, fault_logged, shootdown_done}),
    .taken(event_taken),
    .pending(event_pending)
  );

  // control block on ctl_clk
  mmu_top_control u_control (
    .ctl_clk(ctl_clk),
    .rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .ctl_axi_awaddr(ctl_axi_awaddr),
    .ctl_axi_awvalid(ctl_axi_awvalid),
    .ctl_axi_awready(ctl_axi_awready),
    .ctl_axi_wdata(ctl_axi_wdata),
    .ctl_axi_wstrb(ctl_axi_wstrb),
    .ctl_axi_wvalid(ctl_axi_wvalid),
    .ctl_axi_wready(ctl_axi_wready),
    .ctl_axi_bresp(ctl_axi_bresp),
    .ctl_axi_bvalid(ctl_axi_bvalid),
    .ctl_axi_bready(ctl_axi_bready),
    .ctl_axi_araddr(ctl_axi_araddr),
    .ctl_axi_arvalid(ctl_axi_arvalid),
    .ctl_axi_arready(ctl_axi_arready),
    .ctl_axi_rdata(ctl_axi_rdata),
    .ctl_axi_rresp(ctl_axi_rresp),
    .ctl_axi_rvalid(ctl_axi_rvalid),
    .ctl_axi_rready(ctl_axi_rready),
    .ctl_irq(ctl_irq),
    .tables_ready(tables_ready),
    .slices_ready(slices_ready),
    .table_busy(table_busy),
    .table_acknowledge(table_acknowledge),
    .table_injected(table_injected),
    .table_result_data(table_result_data),
    .table_result_status(table_result_status),
    .shootdown_busy(shootdown_busy),
    .shootdown_start_toggle(shootdown_start_toggle),
    .shootdown_done_toggle(shootdown_done_toggle),
    .shootdown_start_acknowledge(shootdown_start_acknowledge),
    .way_errors(way_errors),
    .table_corrected(table_corrected),
    .table_uncorrectable(table_uncorrectable),
    .fault_valid(fault_valid),
    .fault_code(fault_code),
    .fault_write(fault_write),
    .fault_slice(fault_slice),
    .fault_pid(fault_pid),
    .fault_addr(fault_addr),
    .event_pending(event_pending),
    .event_taken(event_taken),
    .table_request(table_request),
    .table_write(table_request_write),
    .table_leaf(table_request_leaf),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .shootdown_start(shootdown_start),
    .shootdown_pid(shootdown_pid),
    .shootdown_first(shootdown_first),
    .shootdown_last(shootdown_last),
    .clear_request(clear_request),
    .clear_acknowledge(clear_acknowledge),
    .inject_mask(inject_mask),
    .inject_fill_arm(inject_fill_arm),
    .inject_table_arm(inject_table_arm)
  );

  assign scan_out[19:16] = 4'b0000;

endmodule
