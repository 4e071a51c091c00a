package mmu_tb_slice_checks_pkg;

  // cycles in which the properties below had work to judge, over every slice
  longint unsigned scan_write_cycles = 0;
  longint unsigned scan_cycles = 0;

endpackage

// bound into every slice's lookup, at both levels
module mmu_tb_lookup_checks (
  input logic clk,
  input logic reset_n,
  input logic scan_write_pending,
  input logic scan_busy,
  input logic way_write_valid,
  input logic way_write_taken
);

  // A way write taken beside a pending scan write would give the scan's ways the fill's data, and the lookup's
  // priority is correct only because the shootdown drains the way-write queue before its scan and no fill
  // arrives until every slice has scanned.
  no_way_write_beside_scan_write: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    scan_write_pending |-> !way_write_valid)
    else $error("a way write is queued while a scan write is pending");

  no_way_write_during_scan: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    scan_busy |-> !way_write_valid)
    else $error("a way write is queued while the slice scans");

  scan_write_first: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    scan_write_pending |-> !way_write_taken)
    else $error("a way write is taken while a scan write is pending");

  always @(posedge clk) begin
    if (reset_n === 1'b1 && scan_busy === 1'b1) begin
      mmu_tb_slice_checks_pkg::scan_cycles++;
    end
    if (reset_n === 1'b1 && scan_write_pending === 1'b1) begin
      mmu_tb_slice_checks_pkg::scan_write_cycles++;
    end
  end

endmodule

bind mmu_slice_lookup mmu_tb_lookup_checks u_tb_lookup_checks (
  .clk(clk),
  .reset_n(reset_n),
  .scan_write_pending(scan_write_pending),
  .scan_busy(scan_busy),
  .way_write_valid(way_write_valid),
  .way_write_taken(way_write_taken)
);
