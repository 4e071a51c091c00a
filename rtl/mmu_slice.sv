module mmu_slice #(
  parameter int PMT_DEPTH = 6
) (
  input  logic          clk,
  input  logic          rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out,

  // cluster slave port
  input  logic [3:0]    s_axi_awid,
  input  logic [33:0]   s_axi_awaddr,
  input  logic [7:0]    s_axi_awlen,
  input  logic [2:0]    s_axi_awsize,
  input  logic [1:0]    s_axi_awburst,
  input  logic [5:0]    s_axi_awuser,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [255:0]  s_axi_wdata,
  input  logic [31:0]   s_axi_wstrb,
  input  logic          s_axi_wlast,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [3:0]    s_axi_bid,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [3:0]    s_axi_arid,
  input  logic [33:0]   s_axi_araddr,
  input  logic [7:0]    s_axi_arlen,
  input  logic [2:0]    s_axi_arsize,
  input  logic [1:0]    s_axi_arburst,
  input  logic [5:0]    s_axi_aruser,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [3:0]    s_axi_rid,
  output logic [255:0]  s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rlast,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  // fabric master port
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
  output logic          m_axi_rready,

  // walk requests to the walker
  output logic          walk_valid,
  input  logic          walk_ready,
  output logic [5:0]    walk_pid,
  output logic [12:0]   walk_vpn,

  // group fill broadcast from the walker
  input  logic          fill_valid,
  input  logic [5:0]    fill_pid,
  input  logic [12:2]   fill_vpn,
  input  logic [7:0]    fill_status,
  input  logic [51:0]   fill_pfn,
  input  logic [3:0]    fill_read,
  input  logic [3:0]    fill_write,
  input  logic [33:0]   fill_flip,

  // shootdown
  input  logic          sd_req,
  input  logic [5:0]    sd_pid,
  input  logic [12:0]   sd_first,
  input  logic [12:0]   sd_last,
  output logic          sd_scan_done,
  output logic          sd_drained,

  // status and events
  output logic          stat_ready,
  output logic          stat_ecc_error,
  output logic          stat_fault_valid,
  output logic [1:0]    stat_fault_code,
  output logic          stat_fault_write,
  output logic [5:0]    stat_fault_pid,
  output logic [33:0]   stat_fault_addr
);

  localparam int INDEX_WIDTH = $clog2(PMT_DEPTH);

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // S0
  logic        read_allow;
  logic        read_accept;
  logic        read_request_valid;
  logic [56:0] read_request;
  logic        read_taken;
  logic        write_allow;
  logic        write_accept;
  logic        write_request_valid;
  logic [56:0] write_request;
  logic        write_taken;

  mmu_slice_request_buffer #(
    .WIDTH(57)
  ) u_read_request (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .allow(read_allow),
    .in_valid(s_axi_arvalid),
    .in_ready(s_axi_arready),
    .in_data({s_axi_aruser, s_axi_arburst, s_axi_arsize, s_axi_arlen, s_axi_araddr, s_axi_arid}),
    .accept(read_accept),
    .out_valid(read_request_valid),
    .out_data(read_request),
    .out_pop(read_taken)
  );

  mmu_slice_request_buffer #(
    .WIDTH(57)
  ) u_write_request (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .allow(write_allow),
    .in_valid(s_axi_awvalid),
    .in_ready(s_axi_awready),
    .in_data({s_axi_awuser, s_axi_awburst, s_axi_awsize, s_axi_awlen, s_axi_awaddr, s_axi_awid}),
    .accept(write_accept),
    .out_valid(write_request_valid),
    .out_data(write_request),
    .out_pop(write_taken)
  );

  // reservations and outstanding counts
  logic       clear_done;
  logic       read_limit_ok;
  logic       write_limit_ok;
  logic [2:0] release_count;
  logic       read_accepted;
  logic [3:0] read_accepted_id;
  logic       write_accepted;
  logic [3:0] write_accepted_id;

  mmu_slice_admission #(
    .PMT_DEPTH(PMT_DEPTH)
  ) u_admission (
    .clk(clk),
    .reset_n(reset_n),
    .enable(clear_done),
    .read_limit_ok(read_limit_ok),
    .write_limit_ok(write_limit_ok),
    .read_waiting(s_axi_arvalid & ~read_accept),
    .write_waiting(s_axi_awvalid & ~write_accept),
    .read_accept(read_accept),
    .read_id(s_axi_arid),
    .write_accept(write_accept),
    .write_id(s_axi_awid),
    .release_count(release_count),
    .read_allow(read_allow),
    .write_allow(write_allow),
    .read_accepted(read_accepted),
    .read_accepted_id(read_accepted_id),
    .write_accepted(write_accepted),
    .write_accepted_id(write_accepted_id)
  );

  logic        flip;
  logic        read_issue_valid;
  logic [50:0] read_issue_data;
  logic        write_issue_valid;
  logic [50:0] write_issue_data;
  logic        read_answer;
  logic [3:0]  read_answer_id;
  logic        read_answer_local;
  logic        write_answer;
  logic [3:0]  write_answer_id;
  logic        write_answer_local;
  logic [15:0] read_issued_zero;
  logic [15:0] write_issued_zero;
  logic        read_copies_zero;
  logic        write_copies_zero;

  mmu_slice_outstanding u_read_outstanding (
    .clk(clk),
    .reset_n(reset_n),
    .pending(read_accept),
    .pending_id(s_axi_arid),
    .accept(read_accepted),
    .accept_id(read_accepted_id),
    .issue(read_issue_valid),
    .issue_id(read_issue_data[3:0]),
    .answer(read_answer),
    .answer_id(read_answer_id),
    .answer_local(read_answer_local),
    .flip(flip),
    .limit_ok(read_limit_ok),
    .issued_zero(read_issued_zero),
    .copies_zero(read_copies_zero)
  );

  mmu_slice_outstanding u_write_outstanding (
    .clk(clk),
    .reset_n(reset_n),
    .pending(write_accept),
    .pending_id(s_axi_awid),
    .accept(write_accepted),
    .accept_id(write_accepted_id),
    .issue(write_issue_valid),
    .issue_id(write_issue_data[3:0]),
    .answer(write_answer),
    .answer_id(write_answer_id),
    .answer_local(write_answer_local),
    .flip(flip),
    .limit_ok(write_limit_ok),
    .issued_zero(write_issued_zero),
    .copies_zero(write_copies_zero)
  );

  // way clear and shootdown
  logic        lookup_busy;
  logic        scan_busy;
  logic        way_write_empty;
  logic        scan_read_taken;
  logic        clear_valid;
  logic        scan_read_valid;
  logic [7:0]  set_index;
  logic        lookup_enable;
  logic [5:0]  range_pid;
  logic [12:0] range_first;
  logic [12:0] range_last;

  mmu_slice_control u_control (
    .clk(clk),
    .reset_n(reset_n),
    .sd_req(sd_req),
    .sd_pid(sd_pid),
    .sd_first(sd_first),
    .sd_last(sd_last),
    .lookup_busy(lookup_busy),
    .scan_busy(scan_busy),
    .write_queue_empty(way_write_empty),
    .copies_zero(read_copies_zero & write_copies_zero),
    .scan_read_taken(scan_read_taken),
    .clear_valid(clear_valid),
    .scan_read_valid(scan_read_valid),
    .set_index(set_index),
    .lookup_enable(lookup_enable),
    .clear_done(clear_done),
    .flip(flip),
    .range_pid(range_pid),
    .range_first(range_first),
    .range_last(range_last),
    .sd_scan_done(sd_scan_done),
    .sd_drained(sd_drained)
  );

  assign stat_ready = clear_done;

  // fill
  logic        arriving_valid;
  logic [5:0]  arriving_pid;
  logic [12:2] arriving_vpn;
  logic [7:0]  arriving_status;
  logic [51:0] arriving_pfn;
  logic [3:0]  arriving_read;
  logic [3:0]  arriving_write;
  logic [33:0] arriving_flip;
  logic [3:0]  held_pages;
  logic [5:0]  held_pid;
  logic [12:2] held_vpn;
  logic [51:0] held_pfn;
  logic [3:0]  held_read;
  logic [3:0]  held_write;

  mmu_slice_fill u_fill (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .fill_valid(fill_valid),
    .fill_pid(fill_pid),
    .fill_vpn(fill_vpn),
    .fill_status(fill_status),
    .fill_pfn(fill_pfn),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .fill_flip(fill_flip),
    .flip(flip),
    .arriving_valid(arriving_valid),
    .arriving_pid(arriving_pid),
    .arriving_vpn(arriving_vpn),
    .arriving_status(arriving_status),
    .arriving_pfn(arriving_pfn),
    .arriving_read(arriving_read),
    .arriving_write(arriving_write),
    .arriving_flip(arriving_flip),
    .held_pages(held_pages),
    .held_pid(held_pid),
    .held_vpn(held_vpn),
    .held_pfn(held_pfn),
    .held_read(held_read),
    .held_write(held_write)
  );

  // way writes
  logic        s3_valid;
  logic        s3_write;
  logic [3:0]  s3_id;
  logic [33:0] s3_addr;
  logic [7:0]  s3_len;
  logic [2:0]  s3_size;
  logic [1:0]  s3_burst;
  logic [5:0]  s3_pid;
  logic [7:0]  s3_set;
  logic        s3_hit;
  logic [1:0]  s3_way;
  logic [12:0] s3_pfn;
  logic        s3_read_allowed;
  logic        s3_write_allowed;
  logic [3:0]  s3_bad;
  logic        s3_corrupt;
  logic [3:0]  fill_pages;
  logic        way_write_valid;
  logic [7:0]  way_write_set;
  logic [33:0] way_write_data;
  logic        way_write_fill;
  logic [3:0]  way_write_ways;
  logic        way_write_taken;
  logic [1:0]  victim_way;

  assign s3_corrupt = s3_valid & (|s3_bad);

  mmu_slice_way_writes u_way_writes (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .fill_valid(arriving_valid),
    .fill_pid(arriving_pid),
    .fill_vpn(arriving_vpn),
    .fill_pfn(arriving_pfn),
    .fill_read(arriving_read),
    .fill_write(arriving_write),
    .fill_flip(arriving_flip),
    .fill_pages(fill_pages),
    .invalidate_valid(s3_corrupt),
    .invalidate_set(s3_set),
    .invalidate_ways(s3_bad),
    .head_valid(way_write_valid),
    .head_set(way_write_set),
    .head_data(way_write_data),
    .head_fill(way_write_fill),
    .head_ways(way_write_ways),
    .head_taken(way_write_taken),
    .empty(way_write_empty)
  );

  mmu_slice_plru u_plru (
    .clk(clk),
    .victim_set(way_write_set),
    .victim_way(victim_way),
    .hit_valid(s3_valid & s3_hit),
    .hit_set(s3_set),
    .hit_way(s3_way),
    .fill_valid(way_write_taken & way_write_fill),
    .fill_set(way_write_set),
    .fill_way(victim_way),
    .clear_valid(clear_valid),
    .clear_set(set_index)
  );

  // S1 to S3
  mmu_slice_lookup u_lookup (
    .clk(clk),
    .reset_n(reset_n),
    .clear_valid(clear_valid),
    .clear_set(set_index),
    .way_write_valid(way_write_valid),
    .way_write_set(way_write_set),
    .way_write_data(way_write_data),
    .way_write_fill(way_write_fill),
    .way_write_ways(way_write_ways),
    .victim_way(victim_way),
    .way_write_taken(way_write_taken),
    .scan_read_valid(scan_read_valid),
    .scan_read_set(set_index),
    .scan_read_taken(scan_read_taken),
    .range_pid(range_pid),
    .range_first(range_first),
    .range_last(range_last),
    .lookup_enable(lookup_enable),
    .read_valid(read_request_valid),
    .read_request(read_request),
    .read_taken(read_taken),
    .write_valid(write_request_valid),
    .write_request(write_request),
    .write_taken(write_taken),
    .s3_valid(s3_valid),
    .s3_write(s3_write),
    .s3_id(s3_id),
    .s3_addr(s3_addr),
    .s3_len(s3_len),
    .s3_size(s3_size),
    .s3_burst(s3_burst),
    .s3_pid(s3_pid),
    .s3_set(s3_set),
    .s3_hit(s3_hit),
    .s3_way(s3_way),
    .s3_pfn(s3_pfn),
    .s3_read_allowed(s3_read_allowed),
    .s3_write_allowed(s3_write_allowed),
    .s3_bad(s3_bad),
    .lookup_busy(lookup_busy),
    .scan_busy(scan_busy)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_ecc_error <= 1'b0;
    end else begin
      stat_ecc_error <= s3_corrupt;
    end
  end

  // S3 decision
  logic        merge_hit;
  logic        class_blocked;
  logic        read_slot_ready;
  logic        write_slot_ready;
  logic        route_room;
  logic        table_read_issue;
  logic        table_write_issue;
  logic        direct_read;
  logic        direct_write;
  logic        place;
  logic        place_translated;
  logic        place_fault;
  logic        place_walk;
  logic [1:0]  place_code;
  logic [12:0] place_pfn;

  mmu_slice_translate u_translate (
    .s3_valid(s3_valid),
    .s3_write(s3_write),
    .s3_vpn(s3_addr[33:21]),
    .s3_pid(s3_pid),
    .way_hit(s3_hit),
    .way_pfn(s3_pfn),
    .way_read(s3_read_allowed),
    .way_write(s3_write_allowed),
    .arriving_valid(arriving_valid),
    .arriving_pid(arriving_pid),
    .arriving_vpn(arriving_vpn),
    .arriving_status(arriving_status),
    .arriving_pfn(arriving_pfn),
    .arriving_read(arriving_read),
    .arriving_write(arriving_write),
    .held_pages(held_pages),
    .held_pid(held_pid),
    .held_vpn(held_vpn),
    .held_pfn(held_pfn),
    .held_read(held_read),
    .held_write(held_write),
    .merge_hit(merge_hit),
    .class_blocked(class_blocked),
    .read_slot_free(read_slot_ready & ~table_read_issue),
    .write_slot_free(write_slot_ready & route_room & ~table_write_issue),
    .direct_read(direct_read),
    .direct_write(direct_write),
    .place(place),
    .place_translated(place_translated),
    .place_fault(place_fault),
    .place_walk(place_walk),
    .place_code(place_code),
    .pfn(place_pfn)
  );

  // pending-miss table
  logic                   route_push;
  logic                   route_drop;
  logic [INDEX_WIDTH-1:0] route_index;
  logic                   drop_done;
  logic [INDEX_WIDTH-1:0] drop_index;
  logic                   read_fault_launch;
  logic                   write_fault_launch;
  logic [3:0]             fault_read_id;
  logic [7:0]             fault_read_len;
  logic [1:0]             fault_read_resp;
  logic [3:0]             fault_write_id;
  logic [1:0]             fault_write_resp;
  logic                   read_fault_done;
  logic                   write_fault_done;

  assign read_fault_done = read_answer & read_answer_local;
  assign write_fault_done = write_answer & write_answer_local;

  mmu_slice_pmt #(
    .PMT_DEPTH(PMT_DEPTH)
  ) u_pmt (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .s3_write(s3_write),
    .s3_id(s3_id),
    .s3_addr(s3_addr),
    .s3_len(s3_len),
    .s3_size(s3_size),
    .s3_burst(s3_burst),
    .s3_pid(s3_pid),
    .merge_hit(merge_hit),
    .class_blocked(class_blocked),
    .place(place),
    .place_translated(place_translated),
    .place_fault(place_fault),
    .place_walk(place_walk),
    .place_code(place_code),
    .place_pfn(place_pfn),
    .direct_read(direct_read),
    .direct_write(direct_write),
    .arriving_valid(arriving_valid),
    .arriving_pid(arriving_pid),
    .arriving_vpn(arriving_vpn),
    .arriving_status(arriving_status),
    .arriving_pfn(arriving_pfn),
    .arriving_read(arriving_read),
    .arriving_write(arriving_write),
    .fill_pages(fill_pages),
    .read_slot_ready(read_slot_ready),
    .write_slot_ready(write_slot_ready),
    .route_room(route_room),
    .table_read_issue(table_read_issue),
    .table_write_issue(table_write_issue),
    .read_issue_valid(read_issue_valid),
    .read_issue_data(read_issue_data),
    .write_issue_valid(write_issue_valid),
    .write_issue_data(write_issue_data),
    .route_push(route_push),
    .route_drop(route_drop),
    .route_index(route_index),
    .drop_done(drop_done),
    .drop_index(drop_index),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_pid(walk_pid),
    .walk_vpn(walk_vpn),
    .read_issued_zero(read_issued_zero),
    .write_issued_zero(write_issued_zero),
    .read_fault_launch(read_fault_launch),
    .write_fault_launch(write_fault_launch),
    .fault_read_id(fault_read_id),
    .fault_read_len(fault_read_len),
    .fault_read_resp(fault_read_resp),
    .fault_write_id(fault_write_id),
    .fault_write_resp(fault_write_resp),
    .read_fault_done(read_fault_done),
    .write_fault_done(write_fault_done),
    .stat_fault_valid(stat_fault_valid),
    .stat_fault_code(stat_fault_code),
    .stat_fault_write(stat_fault_write),
    .stat_fault_pid(stat_fault_pid),
    .stat_fault_addr(stat_fault_addr)
  );

  assign release_count = {2'd0, direct_read} + {2'd0, direct_write} + {2'd0, table_read_issue} + {2'd0, table_write_issue} + {2'd0, read_fault_done} + {2'd0, write_fault_done};

  // S4: {burst, size, len, addr, id}
  mmu_register_slice #(
    .WIDTH(51)
  ) u_read_issue (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(read_issue_valid),
    .in_ready(read_slot_ready),
    .in_data(read_issue_data),
    .out_valid(m_axi_arvalid),
    .out_ready(m_axi_arready),
    .out_data({m_axi_arburst, m_axi_arsize, m_axi_arlen, m_axi_araddr, m_axi_arid})
  );

  mmu_register_slice #(
    .WIDTH(51)
  ) u_write_issue (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(write_issue_valid),
    .in_ready(write_slot_ready),
    .in_data(write_issue_data),
    .out_valid(m_axi_awvalid),
    .out_ready(m_axi_awready),
    .out_data({m_axi_awburst, m_axi_awsize, m_axi_awlen, m_axi_awaddr, m_axi_awid})
  );

  // W
  mmu_slice_write_buffer #(
    .PMT_DEPTH(PMT_DEPTH)
  ) u_write_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .enable(clear_done),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wlast(s_axi_wlast),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .route_push(route_push),
    .route_drop(route_drop),
    .route_index(route_index),
    .route_room(route_room),
    .drop_done(drop_done),
    .drop_index(drop_index),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready)
  );

  // R and B
  mmu_slice_responses u_responses (
    .clk(clk),
    .reset_n(reset_n),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .read_fault_start(read_fault_launch),
    .fault_read_id(fault_read_id),
    .fault_read_len(fault_read_len),
    .fault_read_resp(fault_read_resp),
    .write_fault_start(write_fault_launch),
    .fault_write_id(fault_write_id),
    .fault_write_resp(fault_write_resp),
    .s_axi_rid(s_axi_rid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rlast(s_axi_rlast),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .read_answer(read_answer),
    .read_answer_id(read_answer_id),
    .read_answer_local(read_answer_local),
    .write_answer(write_answer),
    .write_answer_id(write_answer_id),
    .write_answer_local(write_answer_local)
  );

endmodule
