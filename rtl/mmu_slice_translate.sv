module mmu_slice_translate (
  input  logic        s3_valid,
  input  logic        s3_write,
  input  logic [12:0] s3_vpn,
  input  logic [5:0]  s3_pid,

  // way hit
  input  logic        way_hit,
  input  logic [12:0] way_pfn,
  input  logic        way_read,
  input  logic        way_write,

  // arriving fill
  input  logic        arriving_valid,
  input  logic [5:0]  arriving_pid,
  input  logic [12:2] arriving_vpn,
  input  logic [7:0]  arriving_status,
  input  logic [51:0] arriving_pfn,
  input  logic [3:0]  arriving_read,
  input  logic [3:0]  arriving_write,

  // held fill
  input  logic [3:0]  held_pages,
  input  logic [5:0]  held_pid,
  input  logic [12:2] held_vpn,
  input  logic [51:0] held_pfn,
  input  logic [3:0]  held_read,
  input  logic [3:0]  held_write,

  // pending-miss table and S4
  input  logic        merge_hit,
  input  logic        class_blocked,
  input  logic        read_slot_free,
  input  logic        write_slot_free,

  output logic        direct_read,
  output logic        direct_write,
  output logic        place,
  output logic        place_translated,
  output logic        place_fault,
  output logic        place_walk,
  output logic [1:0]  place_code,
  output logic [12:0] pfn
);

  logic [1:0]  page;
  logic        arriving_match;
  logic        held_match;
  logic [1:0]  arriving_page_status;
  logic        resolved;
  logic        status_valid;
  logic        read_allowed;
  logic        write_allowed;
  logic        allowed;
  logic        translated;

  assign page = s3_vpn[1:0];
  assign arriving_page_status = arriving_status[2*page +: 2];
  assign arriving_match = arriving_valid & (arriving_pid == s3_pid) & (arriving_vpn == s3_vpn[12:2]);
  assign held_match = held_pages[page] & (held_pid == s3_pid) & (held_vpn == s3_vpn[12:2]);

  // the way first, then the fill of this cycle whatever its status, then the held fill
  always_comb begin
    if (way_hit) begin
      status_valid = 1'b1;
      pfn = way_pfn;
      read_allowed = way_read;
      write_allowed = way_write;
    end else if (arriving_match) begin
      status_valid = arriving_page_status == mmu_pkg::FILL_VALID;
      pfn = arriving_pfn[13*page +: 13];
      read_allowed = arriving_read[page];
      write_allowed = arriving_write[page];
    end else begin
      status_valid = 1'b1;
      pfn = held_pfn[13*page +: 13];
      read_allowed = held_read[page];
      write_allowed = held_write[page];
    end
  end

  assign resolved = way_hit | arriving_match | held_match;
  assign allowed = s3_write ? write_allowed : read_allowed;
  assign translated = s3_valid & resolved & status_valid & allowed;

  always_comb begin
    if (status_valid) begin
      place_code = mmu_pkg::FAULT_PERMISSION;
    end else if (arriving_page_status == mmu_pkg::FILL_UNMAPPED) begin
      place_code = mmu_pkg::FAULT_UNMAPPED;
    end else begin
      place_code = mmu_pkg::FAULT_UNCORRECTABLE;
    end
  end

  // a hit goes straight to S4 only when no older request of its order class waits
  assign direct_read = translated & ~s3_write & ~class_blocked & read_slot_free;
  assign direct_write = translated & s3_write & ~class_blocked & write_slot_free;

  assign place = s3_valid & ~direct_read & ~direct_write;
  assign place_translated = translated;
  assign place_fault = s3_valid & resolved & ~(status_valid & allowed);
  assign place_walk = s3_valid & ~resolved & ~merge_hit;

endmodule
