module mmu_slice_pmt #(
  parameter int PMT_DEPTH = 8,
  localparam int INDEX_WIDTH = $clog2(PMT_DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,

  // request in S3
  input  logic                   s3_write,
  input  logic [3:0]             s3_id,
  input  logic [33:0]            s3_addr,
  input  logic [7:0]             s3_len,
  input  logic [2:0]             s3_size,
  input  logic [1:0]             s3_burst,
  input  logic [5:0]             s3_pid,
  output logic                   merge_hit,
  output logic                   class_blocked,

  // outcome of S3
  input  logic                   place,
  input  logic                   place_translated,
  input  logic                   place_fault,
  input  logic                   place_walk,
  input  logic [1:0]             place_code,
  input  logic [12:0]            place_pfn,
  input  logic                   direct_read,
  input  logic                   direct_write,

  // arriving fill
  input  logic                   arriving_valid,
  input  logic [5:0]             arriving_pid,
  input  logic [12:2]            arriving_vpn,
  input  logic [7:0]             arriving_status,
  input  logic [51:0]            arriving_pfn,
  input  logic [3:0]             arriving_read,
  input  logic [3:0]             arriving_write,
  output logic [3:0]             fill_pages,

  // S4 and the write route
  input  logic                   read_slot_ready,
  input  logic                   write_slot_ready,
  input  logic                   route_room,
  output logic                   table_read_issue,
  output logic                   table_write_issue,
  output logic                   read_issue_valid,
  output logic [50:0]            read_issue_data,
  output logic                   write_issue_valid,
  output logic [50:0]            write_issue_data,
  output logic                   route_push,
  output logic                   route_drop,
  output logic [INDEX_WIDTH-1:0] route_index,
  input  logic                   drop_done,
  input  logic [INDEX_WIDTH-1:0] drop_index,

  // walk requests
  output logic                   walk_valid,
  input  logic                   walk_ready,
  output logic [5:0]             walk_pid,
  output logic [12:0]            walk_vpn,

  // local error responses
  input  logic [15:0]            read_issued_zero,
  input  logic [15:0]            write_issued_zero,
  output logic                   read_fault_launch,
  output logic                   write_fault_launch,
  output logic [3:0]             fault_read_id,
  output logic [7:0]             fault_read_len,
  output logic [1:0]             fault_read_resp,
  output logic [3:0]             fault_write_id,
  output logic [1:0]             fault_write_resp,
  input  logic                   read_fault_done,
  input  logic                   write_fault_done,

  // fault events
  output logic                   stat_fault_valid,
  output logic [1:0]             stat_fault_code,
  output logic                   stat_fault_write,
  output logic [5:0]             stat_fault_pid,
  output logic [33:0]            stat_fault_addr
);

  localparam int N = PMT_DEPTH;

  localparam logic [1:0] WALK = 2'd0;
  localparam logic [1:0] MERGED = 2'd1;
  localparam logic [1:0] TRANSLATED = 2'd2;
  localparam logic [1:0] FAULT = 2'd3;

  // entry state
  logic [N-1:0]     valid;
  logic [N-1:0]     write;
  logic [1:0]       state [N];
  logic [1:0]       code [N];
  logic [N-1:0]     walk_request;
  logic [N-1:0]     report;
  logic [N-1:0]     routed;
  logic [N-1:0]     dropped;
  logic [N-1:0]     older [N];

  // entry payload
  logic [3:0]       id [N];
  logic [33:0]      addr [N];
  logic [7:0]       len [N];
  logic [2:0]       size [N];
  logic [1:0]       burst [N];
  logic [5:0]       pid [N];
  logic [12:0]      pfn [N];
  logic [N-1:0]     payload_clk;
  logic [N-1:0]     pfn_clk;

  logic [N-1:0]     allocate;
  logic [N-1:0]     fill_match;
  logic [1:0]       fill_state [N];
  logic [1:0]       fill_code [N];
  logic [12:0]      fill_pfn [N];
  logic [N-1:0]     first;
  logic [N-1:0]     read_ready;
  logic [N-1:0]     read_pick;
  logic [N-1:0]     write_ready;
  logic [N-1:0]     route_fault;
  logic             route_fault_go;
  logic [N-1:0]     read_fault_ready;
  logic [N-1:0]     read_fault_pick;
  logic [N-1:0]     write_fault_ready;
  logic             read_fault_start;
  logic             write_fault_start;
  logic             read_fault_busy;
  logic             write_fault_busy;
  logic [N-1:0]     read_fault_entry;
  logic [N-1:0]     write_fault_entry;
  logic [N-1:0]     walk_candidate;
  logic [N-1:0]     walk_pick;
  logic             walk_load;
  logic             walk_valid_q;
  logic [N-1:0]     report_pick;
  logic [N-1:0]     drop_entry;
  logic [N-1:0]     leave;
  logic             stat_clk;

  // lowest free entry for S3
  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < N; i++) begin
      allocate[i] = place & ~valid[i] & ~found;
      found = found | ~valid[i];
    end
  end

  // merge only onto an entry that still waits for its walk
  always_comb begin
    merge_hit = 1'b0;
    class_blocked = 1'b0;
    for (int i = 0; i < N; i++) begin
      merge_hit = merge_hit | (valid[i] & (state[i] == WALK) & (pid[i] == s3_pid) & (addr[i][33:21] == s3_addr[33:21]));
      class_blocked = class_blocked | (valid[i] & (write[i] == s3_write) & (s3_write | (id[i] == s3_id)));
    end
  end

  // every walk or merged entry of the group takes its own page
  for (genvar i = 0; i < N; i++) begin : g_fill
    logic [1:0] page;
    logic [1:0] status;
    logic       allowed;

    assign page = addr[i][22:21];
    assign status = arriving_status[2*page +: 2];
    assign allowed = write[i] ? arriving_write[page] : arriving_read[page];
    assign fill_pfn[i] = arriving_pfn[13*page +: 13];
    assign fill_match[i] = arriving_valid & valid[i] & ((state[i] == WALK) | (state[i] == MERGED)) & (pid[i] == arriving_pid) & (addr[i][33:23] == arriving_vpn);

    always_comb begin
      if (status == mmu_pkg::FILL_VALID) begin
        fill_state[i] = allowed ? TRANSLATED : FAULT;
        fill_code[i] = mmu_pkg::FAULT_PERMISSION;
      end else if (status == mmu_pkg::FILL_UNMAPPED) begin
        fill_state[i] = FAULT;
        fill_code[i] = mmu_pkg::FAULT_UNMAPPED;
      end else begin
        fill_state[i] = FAULT;
        fill_code[i] = mmu_pkg::FAULT_UNCORRECTABLE;
      end
    end
  end

  always_comb begin
    logic [3:0] waited;
    waited = 4'd0;
    for (int i = 0; i < N; i++) begin
      waited = waited | ({4{fill_match[i]}} & (4'b0001 << addr[i][22:21]));
    end
    for (int j = 0; j < 4; j++) begin
      fill_pages[j] = waited[j] & (arriving_status[2*j +: 2] == mmu_pkg::FILL_VALID);
    end
  end

  // order classes: reads of one ID, and all writes
  for (genvar i = 0; i < N; i++) begin : g_order
    logic [N-1:0] ahead;

    for (genvar j = 0; j < N; j++) begin : g_other
      assign ahead[j] = valid[j] & older[j][i] & (write[j] == write[i]) & (write[i] | (id[j] == id[i]));
    end

    assign first[i] = ~|ahead;
    assign read_ready[i] = valid[i] & ~write[i] & (state[i] == TRANSLATED) & first[i];
    assign write_ready[i] = valid[i] & write[i] & (state[i] == TRANSLATED) & first[i];
    assign route_fault[i] = valid[i] & write[i] & (state[i] == FAULT) & first[i] & ~routed[i];
    assign read_fault_ready[i] = valid[i] & ~write[i] & (state[i] == FAULT) & first[i] & ~report[i] & read_issued_zero[id[i]];
    assign write_fault_ready[i] = valid[i] & write[i] & (state[i] == FAULT) & first[i] & routed[i] & dropped[i] & ~report[i] & write_issued_zero[id[i]];
    assign walk_candidate[i] = valid[i] & walk_request[i];
  end

  // oldest first among reads of different IDs and among walk requests
  for (genvar i = 0; i < N; i++) begin : g_oldest
    logic [N-1:0] read_before;
    logic [N-1:0] fault_before;
    logic [N-1:0] walk_before;

    for (genvar j = 0; j < N; j++) begin : g_other
      assign read_before[j] = read_ready[j] & older[j][i];
      assign fault_before[j] = read_fault_ready[j] & older[j][i];
      assign walk_before[j] = walk_candidate[j] & older[j][i];
    end

    assign read_pick[i] = read_ready[i] & ~|read_before;
    assign read_fault_pick[i] = read_fault_ready[i] & ~|fault_before;
    assign walk_pick[i] = walk_candidate[i] & ~|walk_before;
  end

  // a table entry issues ahead of the S3 hit
  assign table_read_issue = (|read_ready) & read_slot_ready;
  assign table_write_issue = (|write_ready) & write_slot_ready & route_room;
  assign route_fault_go = (|route_fault) & route_room;

  always_comb begin
    logic [50:0] read_entry;
    logic [50:0] write_entry;
    read_entry = '0;
    write_entry = '0;
    for (int i = 0; i < N; i++) begin
      read_entry = read_entry | ({51{read_pick[i]}} & {burst[i], size[i], len[i], pfn[i], addr[i][20:0], id[i]});
      write_entry = write_entry | ({51{write_ready[i]}} & {burst[i], size[i], len[i], pfn[i], addr[i][20:0], id[i]});
    end
    read_issue_data = table_read_issue ? read_entry : {s3_burst, s3_size, s3_len, place_pfn, s3_addr[20:0], s3_id};
    write_issue_data = table_write_issue ? write_entry : {s3_burst, s3_size, s3_len, place_pfn, s3_addr[20:0], s3_id};
  end

  assign read_issue_valid = table_read_issue | direct_read;
  assign write_issue_valid = table_write_issue | direct_write;

  // every write enters the route queue in order, a faulted one to have its beats dropped
  assign route_push = write_issue_valid | route_fault_go;
  assign route_drop = route_fault_go;

  always_comb begin
    route_index = '0;
    for (int i = 0; i < N; i++) begin
      if (route_fault[i]) begin
        route_index = INDEX_WIDTH'(i);
      end
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_drop
    assign drop_entry[i] = drop_done & (drop_index == INDEX_WIDTH'(i));
  end

  // local responses, one read and one write at a time, launched a cycle after the pick
  assign read_fault_start = (|read_fault_ready) & ~read_fault_busy;
  assign write_fault_start = (|write_fault_ready) & ~write_fault_busy;

  always_comb begin
    logic [1:0] read_code;
    logic [1:0] write_code;
    fault_read_id = 4'd0;
    fault_read_len = 8'd0;
    fault_write_id = 4'd0;
    read_code = 2'd0;
    write_code = 2'd0;
    for (int i = 0; i < N; i++) begin
      fault_read_id = fault_read_id | ({4{read_fault_entry[i]}} & id[i]);
      fault_read_len = fault_read_len | ({8{read_fault_entry[i]}} & len[i]);
      read_code = read_code | ({2{read_fault_entry[i]}} & code[i]);
      fault_write_id = fault_write_id | ({4{write_fault_entry[i]}} & id[i]);
      write_code = write_code | ({2{write_fault_entry[i]}} & code[i]);
    end
    fault_read_resp = (read_code == mmu_pkg::FAULT_UNMAPPED) ? mmu_pkg::RESP_DECERR : mmu_pkg::RESP_SLVERR;
    fault_write_resp = (write_code == mmu_pkg::FAULT_UNMAPPED) ? mmu_pkg::RESP_DECERR : mmu_pkg::RESP_SLVERR;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_fault_busy <= 1'b0;
      write_fault_busy <= 1'b0;
      read_fault_entry <= '0;
      write_fault_entry <= '0;
      read_fault_launch <= 1'b0;
      write_fault_launch <= 1'b0;
    end else begin
      read_fault_launch <= read_fault_start;
      write_fault_launch <= write_fault_start;
      if (read_fault_start) begin
        read_fault_busy <= 1'b1;
        read_fault_entry <= read_fault_pick;
      end else if (read_fault_done) begin
        read_fault_busy <= 1'b0;
        read_fault_entry <= '0;
      end
      if (write_fault_start) begin
        write_fault_busy <= 1'b1;
        write_fault_entry <= write_fault_ready;
      end else if (write_fault_done) begin
        write_fault_busy <= 1'b0;
        write_fault_entry <= '0;
      end
    end
  end

  // walk request register
  assign walk_load = (|walk_candidate) & (~walk_valid_q | walk_ready);
  assign walk_valid = walk_valid_q & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_valid_q <= 1'b0;
    end else if (walk_load) begin
      walk_valid_q <= 1'b1;
    end else if (walk_ready) begin
      walk_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      for (int i = 0; i < N; i++) begin
        if (walk_pick[i]) begin
          walk_pid <= pid[i];
          walk_vpn <= addr[i][33:21];
        end
      end
    end
  end

  // fault events, the lowest entry first
  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < N; i++) begin
      report_pick[i] = valid[i] & report[i] & ~found;
      found = found | (valid[i] & report[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_fault_valid <= 1'b0;
    end else begin
      stat_fault_valid <= |report_pick;
    end
  end

  mmu_clock_gate u_stat_gate (
    .clk(clk),
    .enable(|report_pick),
    .test_enable(test_mode),
    .gated_clk(stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    for (int i = 0; i < N; i++) begin
      if (report_pick[i]) begin
        stat_fault_code <= code[i];
        stat_fault_write <= write[i];
        stat_fault_pid <= pid[i];
        stat_fault_addr <= addr[i];
      end
    end
  end

  // entries leave when issued or when their local response has been accepted
  assign leave = ({N{table_read_issue}} & read_pick)
               | ({N{table_write_issue}} & write_ready)
               | ({N{read_fault_done}} & read_fault_entry)
               | ({N{write_fault_done}} & write_fault_entry);

  for (genvar i = 0; i < N; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid[i] <= 1'b0;
        write[i] <= 1'b0;
        state[i] <= WALK;
        code[i] <= 2'd0;
        walk_request[i] <= 1'b0;
        report[i] <= 1'b0;
        routed[i] <= 1'b0;
        dropped[i] <= 1'b0;
      end else if (allocate[i]) begin
        valid[i] <= 1'b1;
        write[i] <= s3_write;
        if (place_translated) begin
          state[i] <= TRANSLATED;
        end else if (place_fault) begin
          state[i] <= FAULT;
        end else if (place_walk) begin
          state[i] <= WALK;
        end else begin
          state[i] <= MERGED;
        end
        code[i] <= place_code;
        walk_request[i] <= place_walk;
        report[i] <= place_fault;
        routed[i] <= 1'b0;
        dropped[i] <= 1'b0;
      end else begin
        if (leave[i]) begin
          valid[i] <= 1'b0;
        end
        if (fill_match[i]) begin
          state[i] <= fill_state[i];
          code[i] <= fill_code[i];
          report[i] <= fill_state[i] == FAULT;
          walk_request[i] <= 1'b0;
        end else if (walk_load && walk_pick[i]) begin
          walk_request[i] <= 1'b0;
        end
        if (report_pick[i]) begin
          report[i] <= 1'b0;
        end
        if (route_fault_go && route_fault[i]) begin
          routed[i] <= 1'b1;
        end
        if (drop_entry[i]) begin
          dropped[i] <= 1'b1;
        end
      end
    end

    // age: an entry made now is younger than every valid entry
    for (genvar j = 0; j < N; j++) begin : g_age
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          older[i][j] <= 1'b0;
        end else if (allocate[j]) begin
          older[i][j] <= valid[i];
        end else if (allocate[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end

    mmu_clock_gate u_payload_gate (
      .clk(clk),
      .enable(allocate[i]),
      .test_enable(test_mode),
      .gated_clk(payload_clk[i])
    );

    logic [3:0]  id_q;
    logic [33:0] addr_q;
    logic [7:0]  len_q;
    logic [2:0]  size_q;
    logic [1:0]  burst_q;
    logic [5:0]  pid_q;
    logic [12:0] pfn_q;

    always_ff @(posedge payload_clk[i]) begin
      id_q <= s3_id;
      addr_q <= s3_addr;
      len_q <= s3_len;
      size_q <= s3_size;
      burst_q <= s3_burst;
      pid_q <= s3_pid;
    end

    assign id[i] = id_q;
    assign addr[i] = addr_q;
    assign len[i] = len_q;
    assign size[i] = size_q;
    assign burst[i] = burst_q;
    assign pid[i] = pid_q;

    mmu_clock_gate u_pfn_gate (
      .clk(clk),
      .enable(allocate[i] | fill_match[i]),
      .test_enable(test_mode),
      .gated_clk(pfn_clk[i])
    );

    always_ff @(posedge pfn_clk[i]) begin
      pfn_q <= allocate[i] ? place_pfn : fill_pfn[i];
    end

    assign pfn[i] = pfn_q;
  end

  place_has_free_entry: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) place |-> !(&valid));
  one_write_first: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(write_ready | route_fault));
  one_route_push: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(write_issue_valid && route_fault_go));
  read_issue_fits: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) read_issue_valid |-> read_slot_ready);
  write_issue_fits: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) write_issue_valid |-> (write_slot_ready && route_room));

endmodule
