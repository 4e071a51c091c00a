package mmu_pkg;

  // address formats
  localparam int VA_WIDTH = 34;
  localparam int PA_WIDTH = 34;
  localparam int PID_WIDTH = 6;
  localparam int VPN_WIDTH = 13;
  localparam int PFN_WIDTH = 13;
  localparam int OFFSET_WIDTH = 21;

  // axi4 ports
  localparam int ID_WIDTH = 4;
  localparam int DATA_WIDTH = 256;
  localparam int STRB_WIDTH = 32;

  // axi4 responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // memories
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int WAY_BITS = 34;
  localparam int WAY_DATA_BITS = 27;
  localparam int TABLE_WORDS = 2048;
  localparam int TABLE_BITS = 39;
  localparam int TABLE_DATA_BITS = 32;
  localparam int LEAF_BANKS = 4;

  // fill entry status
  localparam logic [1:0] FILL_VALID = 2'd0;
  localparam logic [1:0] FILL_UNMAPPED = 2'd1;
  localparam logic [1:0] FILL_UNCORRECTABLE = 2'd2;

  // fault codes on stat_fault_code
  localparam logic [1:0] FAULT_UNMAPPED = 2'd0;
  localparam logic [1:0] FAULT_PERMISSION = 2'd1;
  localparam logic [1:0] FAULT_UNCORRECTABLE = 2'd2;

endpackage
