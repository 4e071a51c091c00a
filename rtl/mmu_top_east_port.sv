module mmu_top_east_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // slice side
  input  logic [3:0]    slice_awid,
  input  logic [33:0]   slice_awaddr,
  input  logic [7:0]    slice_awlen,
  input  logic [2:0]    slice_awsize,
  input  logic [1:0]    slice_awburst,
  input  logic          slice_awvalid,
  output logic          slice_awready,
  input  logic [255:0]  slice_wdata,
  input  logic [31:0]   slice_wstrb,
  input  logic          slice_wlast,
  input  logic          slice_wvalid,
  output logic          slice_wready,
  output logic [3:0]    slice_bid,
  output logic [1:0]    slice_bresp,
  output logic          slice_bvalid,
  input  logic          slice_bready,
  input  logic [3:0]    slice_arid,
  input  logic [33:0]   slice_araddr,
  input  logic [7:0]    slice_arlen,
  input  logic [2:0]    slice_arsize,
  input  logic [1:0]    slice_arburst,
  input  logic          slice_arvalid,
  output logic          slice_arready,
  output logic [3:0]    slice_rid,
  output logic [255:0]  slice_rdata,
  output logic [1:0]    slice_rresp,
  output logic          slice_rlast,
  output logic          slice_rvalid,
  input  logic          slice_rready,

  // fabric side
  output logic [3:0]    m_axi_awid,
  output logic [33:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  output logic [3:0]    m_axi_arid,
  output logic [33:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [3:0]    m_axi_rid,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready
);

  // write address
  mmu_pipeline_register #(
    .WIDTH(51)
  ) u_aw (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(slice_awvalid),
    .in_ready(slice_awready),
    .in_data({slice_awid, slice_awaddr, slice_awlen, slice_awsize, slice_awburst}),
    .out_valid(m_axi_awvalid),
    .out_ready(m_axi_awready),
    .out_data({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst})
  );

  // write data
  mmu_pipeline_register #(
    .WIDTH(289),
    .RESET_BITS(1)
  ) u_w (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(slice_wvalid),
    .in_ready(slice_wready),
    .in_data({slice_wdata, slice_wstrb, slice_wlast}),
    .out_valid(m_axi_wvalid),
    .out_ready(m_axi_wready),
    .out_data({m_axi_wdata, m_axi_wstrb, m_axi_wlast})
  );

  // write response
  mmu_pipeline_register #(
    .WIDTH(6)
  ) u_b (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(m_axi_bvalid),
    .in_ready(m_axi_bready),
    .in_data({m_axi_bid, m_axi_bresp}),
    .out_valid(slice_bvalid),
    .out_ready(slice_bready),
    .out_data({slice_bid, slice_bresp})
  );

  // read address
  mmu_pipeline_register #(
    .WIDTH(51)
  ) u_ar (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(slice_arvalid),
    .in_ready(slice_arready),
    .in_data({slice_arid, slice_araddr, slice_arlen, slice_arsize, slice_arburst}),
    .out_valid(m_axi_arvalid),
    .out_ready(m_axi_arready),
    .out_data({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst})
  );

  // read data
  mmu_pipeline_register #(
    .WIDTH(263),
    .RESET_BITS(1)
  ) u_r (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(m_axi_rvalid),
    .in_ready(m_axi_rready),
    .in_data({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .out_valid(slice_rvalid),
    .out_ready(slice_rready),
    .out_data({slice_rid, slice_rdata, slice_rresp, slice_rlast})
  );

endmodule
