module mmu_top_walk_pipeline
  import mmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // walk started by the arbiter
  input  logic             grant_valid,
  input  logic [2:0]       grant_slot,
  input  logic [10:0]      grant_directory_address,

  // walks in flight
  input  logic [7:0][5:0]  entry_pid,
  input  logic [7:0][10:0] entry_group,
  output logic             release_valid,
  output logic [2:0]       release_slot,

  // table access from the control port
  input  logic             access_start,
  input  logic             access_leaf,
  input  logic             access_write,
  input  logic [1:0]       access_bank,
  input  logic [10:0]      access_directory_address,
  input  logic [10:0]      access_leaf_address,
  input  logic [38:0]      access_word,
  output logic             access_done,
  output logic [31:0]      access_data,
  output logic [1:0]       access_status,

  output logic             tables_ready,

  // table srams
  output logic             directory_enable,
  output logic             directory_write,
  output logic [10:0]      directory_address,
  input  logic [38:0]      directory_read_data,
  output logic [3:0]       leaf_enable,
  output logic [3:0]       leaf_write,
  output logic [10:0]      leaf_address,
  input  logic [3:0][38:0] leaf_read_data,
  output logic [38:0]      table_write_data,

  // fill error injection
  input  logic             inject_arm,
  input  logic             inject_pending,
  input  logic [33:0]      inject_mask,
  output logic             inject_made,

  // group fill to the slices
  output logic             fill_valid,
  output logic [5:0]       fill_pid,
  output logic [12:2]      fill_vpn,
  output logic [7:0]       fill_status,
  output logic [51:0]      fill_pfn,
  output logic [3:0]       fill_read,
  output logic [3:0]       fill_write,
  output logic [33:0]      fill_flip,

  // table errors seen in the last cycle
  output logic [2:0]       corrected_count,
  output logic [2:0]       uncorrectable_count
);

  // table clear after reset
  logic [10:0] clear_address;
  logic        clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_ready <= 1'b0;
      clear_address <= '0;
    end else if (!tables_ready) begin
      clear_address <= clear_address + 11'd1;
      if (clear_address == 11'd2047) begin
        tables_ready <= 1'b1;
      end
    end
  end

  // the srams stay idle while the reset acts
  assign clearing = ~tables_ready & rst_n;

  assign table_write_data = clearing ? 39'd0 : access_word;

  // stage a: directory issue
  logic        a_valid;
  logic        a_control;
  logic [2:0]  a_slot;
  logic [10:0] a_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= grant_valid | access_start;
    end
  end

  always_ff @(posedge clk) begin
    a_control <= access_start;
    a_slot <= grant_slot;
    a_address <= access_start ? access_directory_address : grant_directory_address;
  end

  assign directory_enable = clearing | (a_valid & ~(a_control & access_leaf));
  assign directory_write = clearing | (a_valid & a_control & ~access_leaf & access_write);
  assign directory_address = clearing ? clear_address : a_address;

  // stage b: directory read
  logic       b_valid;
  logic       b_control;
  logic [2:0] b_slot;
  logic       b_data;
  logic       directory_raw_clk;
  logic [38:0] directory_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_control <= a_control;
    b_slot <= a_slot;
  end

  assign b_data = b_valid & (~b_control | (~access_leaf & ~access_write));

  mmu_clock_gate u_directory_raw_gate (
    .clk(clk),
    .enable(b_data),
    .test_enable(scan_en),
    .gated_clk(directory_raw_clk)
  );

  // sram output registered before any logic, since its clock-to-output takes a quarter of the cycle
  always_ff @(posedge directory_raw_clk) begin
    directory_raw <= directory_read_data;
  end

  // stage c: directory syndrome
  logic        c_valid;
  logic        c_control;
  logic [2:0]  c_slot;
  logic        c_data;
  logic        directory_check_clk;
  logic [31:0] directory_word;
  logic [5:0]  directory_syndrome;
  logic        directory_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_control <= b_control;
    c_slot <= b_slot;
  end

  assign c_data = c_valid & (~c_control | (~access_leaf & ~access_write));

  mmu_clock_gate u_directory_check_gate (
    .clk(clk),
    .enable(c_data),
    .test_enable(scan_en),
    .gated_clk(directory_check_clk)
  );

  always_ff @(posedge directory_check_clk) begin
    directory_word <= directory_raw[31:0];
    directory_syndrome <= mmu_secded_pkg::check32(directory_raw[31:0]) ^ directory_raw[37:32];
    directory_parity <= ^directory_raw;
  end

  // stage d: directory correction, leaf word formed
  logic        d_valid;
  logic        d_control;
  logic [2:0]  d_slot;
  logic        d_data;
  logic [31:0] directory_corrected;
  logic [1:0]  directory_status;
  logic [1:0]  directory_state;
  logic [5:0]  group_low;
  logic [4:0]  leaf_table;
  logic [5:0]  leaf_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_control <= c_control;
    d_slot <= c_slot;
  end

  assign d_data = d_valid & (~d_control | (~access_leaf & ~access_write));

  mmu_top_secded_correct u_directory_correct (
    .data(directory_word),
    .syndrome(directory_syndrome),
    .parity(directory_parity),
    .corrected(directory_corrected),
    .status(directory_status)
  );

  always_comb begin
    if (directory_status == 2'd2) begin
      directory_state = FILL_UNCORRECTABLE;
    end else if (!directory_corrected[0]) begin
      directory_state = FILL_UNMAPPED;
    end else begin
      directory_state = FILL_VALID;
    end
  end

  // group g = vpn[7:2] ^ offset, read at word {table, g}
  assign group_low = entry_group[d_slot][5:0];
  assign leaf_table = directory_corrected[5:1];
  assign leaf_group = group_low ^ directory_corrected[11:6];

  // stage e: leaf issue
  logic        e_valid;
  logic        e_control;
  logic [2:0]  e_slot;
  logic [1:0]  e_state;
  logic [1:0]  e_table_low;
  logic [10:0] e_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid & (~d_control | access_leaf);
    end
  end

  always_ff @(posedge clk) begin
    e_control <= d_control;
    e_slot <= d_slot;
    e_state <= directory_state;
    e_table_low <= leaf_table[1:0];
    e_address <= d_control ? access_leaf_address : {leaf_table, leaf_group};
  end

  // every bank is read for an access too, so that no raw register takes an undefined word
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      leaf_enable[k] = clearing | e_valid;
      leaf_write[k] = clearing | (e_valid & e_control & access_write & access_bank == 2'(k));
    end
  end

  assign leaf_address = clearing ? clear_address : e_address;

  // stage f: leaf read
  logic             f_valid;
  logic             f_control;
  logic [2:0]       f_slot;
  logic [1:0]       f_state;
  logic [1:0]       f_table_low;
  logic             f_data;
  logic             leaf_raw_clk;
  logic [3:0][38:0] leaf_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    f_control <= e_control;
    f_slot <= e_slot;
    f_state <= e_state;
    f_table_low <= e_table_low;
  end

  assign f_data = f_valid & (~f_control | ~access_write);

  mmu_clock_gate u_leaf_raw_gate (
    .clk(clk),
    .enable(f_data),
    .test_enable(scan_en),
    .gated_clk(leaf_raw_clk)
  );

  always_ff @(posedge leaf_raw_clk) begin
    leaf_raw <= leaf_read_data;
  end

  // stage g: leaf syndromes
  logic             g_valid;
  logic             g_control;
  logic [2:0]       g_slot;
  logic [1:0]       g_state;
  logic [1:0]       g_table_low;
  logic             g_data;
  logic             leaf_check_clk;
  logic [3:0][31:0] leaf_word;
  logic [3:0][5:0]  leaf_syndrome;
  logic [3:0]       leaf_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    g_control <= f_control;
    g_slot <= f_slot;
    g_state <= f_state;
    g_table_low <= f_table_low;
  end

  assign g_data = g_valid & (~g_control | ~access_write);

  mmu_clock_gate u_leaf_check_gate (
    .clk(clk),
    .enable(g_data),
    .test_enable(scan_en),
    .gated_clk(leaf_check_clk)
  );

  always_ff @(posedge leaf_check_clk) begin
    for (int k = 0; k < 4; k++) begin
      leaf_word[k] <= leaf_raw[k][31:0];
      leaf_syndrome[k] <= mmu_secded_pkg::check32(leaf_raw[k][31:0]) ^ leaf_raw[k][37:32];
      leaf_parity[k] <= ^leaf_raw[k];
    end
  end

  // stage h: leaf correction, page status, rotation into page order
  logic             h_valid;
  logic             h_control;
  logic [2:0]       h_slot;
  logic [1:0]       h_state;
  logic [1:0]       h_table_low;
  logic             h_walk;
  logic             h_data;
  logic [3:0][31:0] leaf_corrected;
  logic [3:0][1:0]  leaf_status;
  logic [5:0]       walk_pid;
  logic [3:0][1:0]  bank_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= g_valid;
    end
  end

  always_ff @(posedge clk) begin
    h_control <= g_control;
    h_slot <= g_slot;
    h_state <= g_state;
    h_table_low <= g_table_low;
  end

  assign h_walk = h_valid & ~h_control;
  assign h_data = h_valid & h_control & ~access_write;

  for (genvar k = 0; k < 4; k++) begin : g_leaf_correct
    mmu_top_secded_correct u_correct (
      .data(leaf_word[k]),
      .syndrome(leaf_syndrome[k]),
      .parity(leaf_parity[k]),
      .corrected(leaf_corrected[k]),
      .status(leaf_status[k])
    );
  end

  assign walk_pid = entry_pid[h_slot];

  // a leaf entry of another program reads as unmapped
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (h_state != FILL_VALID) begin
        bank_state[k] = h_state;
      end else if (leaf_status[k] == 2'd2) begin
        bank_state[k] = FILL_UNCORRECTABLE;
      end else if (!leaf_corrected[k][0] || leaf_corrected[k][21:16] != walk_pid) begin
        bank_state[k] = FILL_UNMAPPED;
      end else begin
        bank_state[k] = FILL_VALID;
      end
    end
  end

  // fill register, page j from bank (t + j) mod 4
  logic inject_now;
  logic fill_clk;

  assign inject_now = inject_arm & ~inject_pending;
  assign inject_made = h_walk & inject_now;
  assign release_valid = h_walk;
  assign release_slot = h_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= h_walk;
    end
  end

  mmu_clock_gate u_fill_gate (
    .clk(clk),
    .enable(h_walk),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_pid <= walk_pid;
    fill_vpn <= entry_group[h_slot];
    fill_flip <= inject_now ? inject_mask : 34'd0;
    for (int j = 0; j < 4; j++) begin
      fill_status[2*j +: 2] <= bank_state[2'(h_table_low + 2'(j))];
      fill_pfn[13*j +: 13] <= leaf_corrected[2'(h_table_low + 2'(j))][13:1];
      fill_read[j] <= leaf_corrected[2'(h_table_low + 2'(j))][14];
      fill_write[j] <= leaf_corrected[2'(h_table_low + 2'(j))][15];
    end
  end

  // access result, from the directory in stage d or from its bank in stage h
  assign access_done = (d_valid & d_control & ~access_leaf) | (h_valid & h_control);
  assign access_data = access_leaf ? leaf_corrected[access_bank] : directory_corrected;
  assign access_status = access_leaf ? leaf_status[access_bank] : directory_status;

  // table error counts, where the leaves of a walk count only behind a valid directory entry
  logic [3:0] leaf_counted;
  logic [2:0] corrected_sum;
  logic [2:0] uncorrectable_sum;

  always_comb begin
    corrected_sum = {2'b00, d_data && directory_status == 2'd1};
    uncorrectable_sum = {2'b00, d_data && directory_status == 2'd2};
    for (int k = 0; k < 4; k++) begin
      leaf_counted[k] = (h_walk && h_state == FILL_VALID) || (h_data && access_bank == 2'(k));
      corrected_sum = corrected_sum + {2'b00, leaf_counted[k] && leaf_status[k] == 2'd1};
      uncorrectable_sum = uncorrectable_sum + {2'b00, leaf_counted[k] && leaf_status[k] == 2'd2};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      corrected_count <= corrected_sum;
      uncorrectable_count <= uncorrectable_sum;
    end
  end

endmodule
