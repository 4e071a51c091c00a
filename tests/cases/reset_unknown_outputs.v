module mmu_slice (
  input clk,
  input rst_n,
  input scan_en,
  input test_mode,
  input [3:0] scan_in,
  output [3:0] scan_out,
  input [3:0] s_axi_awid,
  input [33:0] s_axi_awaddr,
  input [7:0] s_axi_awlen,
  input [2:0] s_axi_awsize,
  input [1:0] s_axi_awburst,
  input [5:0] s_axi_awuser,
  input s_axi_awvalid,
  output s_axi_awready,
  input [255:0] s_axi_wdata,
  input [31:0] s_axi_wstrb,
  input s_axi_wlast,
  input s_axi_wvalid,
  output s_axi_wready,
  output [3:0] s_axi_bid,
  output [1:0] s_axi_bresp,
  output s_axi_bvalid,
  input s_axi_bready,
  input [3:0] s_axi_arid,
  input [33:0] s_axi_araddr,
  input [7:0] s_axi_arlen,
  input [2:0] s_axi_arsize,
  input [1:0] s_axi_arburst,
  input [5:0] s_axi_aruser,
  input s_axi_arvalid,
  output s_axi_arready,
  output [3:0] s_axi_rid,
  output [255:0] s_axi_rdata,
  output [1:0] s_axi_rresp,
  output s_axi_rlast,
  output s_axi_rvalid,
  input s_axi_rready,
  output [3:0] m_axi_awid,
  output [33:0] m_axi_awaddr,
  output [7:0] m_axi_awlen,
  output [2:0] m_axi_awsize,
  output [1:0] m_axi_awburst,
  output m_axi_awvalid,
  input m_axi_awready,
  output [255:0] m_axi_wdata,
  output [31:0] m_axi_wstrb,
  output m_axi_wlast,
  output m_axi_wvalid,
  input m_axi_wready,
  input [3:0] m_axi_bid,
  input [1:0] m_axi_bresp,
  input m_axi_bvalid,
  output m_axi_bready,
  output [3:0] m_axi_arid,
  output [33:0] m_axi_araddr,
  output [7:0] m_axi_arlen,
  output [2:0] m_axi_arsize,
  output [1:0] m_axi_arburst,
  output m_axi_arvalid,
  input m_axi_arready,
  input [3:0] m_axi_rid,
  input [255:0] m_axi_rdata,
  input [1:0] m_axi_rresp,
  input m_axi_rlast,
  input m_axi_rvalid,
  output m_axi_rready,
  output walk_valid,
  input walk_ready,
  output [5:0] walk_pid,
  output [12:0] walk_vpn,
  input fill_valid,
  input [5:0] fill_pid,
  input [12:2] fill_vpn,
  input [7:0] fill_status,
  input [51:0] fill_pfn,
  input [3:0] fill_read,
  input [3:0] fill_write,
  input [33:0] fill_flip,
  input sd_req,
  input [5:0] sd_pid,
  input [12:0] sd_first,
  input [12:0] sd_last,
  output sd_scan_done,
  output sd_drained,
  output stat_ready,
  output stat_ecc_error,
  output stat_fault_valid,
  output [1:0] stat_fault_code,
  output stat_fault_write,
  output [5:0] stat_fault_pid,
  output [33:0] stat_fault_addr
);

 wire zero;
 wire awready_n;
 wire arready_n;
 wire floating;

 TIELOx1_ASAP7_75t_R tie (.L(zero));

 // s_axi_awready comes from a register that the reset clears
 DFFHQNx1_ASAP7_75t_R awready_reg (.CLK(clk), .D(rst_n), .QN(awready_n));
 INVx1_ASAP7_75t_R awready_out (.A(awready_n), .Y(s_axi_awready));

 // s_axi_arready comes from a register that no reset reaches
 DFFHQNx1_ASAP7_75t_R arready_reg (.CLK(clk), .D(arready_n), .QN(arready_n));
 BUFx2_ASAP7_75t_R arready_out (.A(arready_n), .Y(s_axi_arready));

 // walk_valid is driven from a net that nothing drives
 BUFx2_ASAP7_75t_R walk_valid_out (.A(floating), .Y(walk_valid));

 assign scan_out = {4{zero}};
 assign s_axi_wready = zero;
 assign s_axi_bid = {4{zero}};
 assign s_axi_bresp = {2{zero}};
 assign s_axi_bvalid = zero;
 assign s_axi_rid = {4{zero}};
 assign s_axi_rdata = {256{zero}};
 assign s_axi_rresp = {2{zero}};
 assign s_axi_rlast = zero;
 assign s_axi_rvalid = zero;
 assign m_axi_awid = {4{zero}};
 assign m_axi_awaddr = {34{zero}};
 assign m_axi_awlen = {8{zero}};
 assign m_axi_awsize = {3{zero}};
 assign m_axi_awburst = {2{zero}};
 assign m_axi_awvalid = zero;
 assign m_axi_wdata = {256{zero}};
 assign m_axi_wstrb = {32{zero}};
 assign m_axi_wlast = zero;
 assign m_axi_wvalid = zero;
 assign m_axi_bready = zero;
 assign m_axi_arid = {4{zero}};
 assign m_axi_araddr = {34{zero}};
 assign m_axi_arlen = {8{zero}};
 assign m_axi_arsize = {3{zero}};
 assign m_axi_arburst = {2{zero}};
 assign m_axi_arvalid = zero;
 assign m_axi_rready = zero;
 assign walk_pid = {6{zero}};
 assign walk_vpn = {13{zero}};
 assign sd_scan_done = zero;
 assign sd_drained = zero;
 assign stat_ready = zero;
 assign stat_ecc_error = zero;
 assign stat_fault_valid = zero;
 assign stat_fault_code = {2{zero}};
 assign stat_fault_write = zero;
 assign stat_fault_pid = {6{zero}};
 assign stat_fault_addr = {34{zero}};
endmodule
