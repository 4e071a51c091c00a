include = "signoff/mmu_top.limits.toml"
name = "mmu_top-unmapped_slverr"
design = "designs/mmu_top_unmapped_slverr.json"

[files]
synth = "build/eco/unmapped_slverr/synth/netlist.v"
def = "build/eco/unmapped_slverr/final/final.def"
gds = "build/eco/unmapped_slverr/final/final.gds"

# the signed-off base top as it was routed; the patch adds the FAULT_COUNT register's cells and takes no spare cell
# the FAULT_COUNT top as it was routed; the change rewires its spare cells in metal and adds, moves or removes no cell
[frozen]
start = "build/eco/fault_count/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change on the FAULT_COUNT top: every cell and fill stays as it is, only wires and vias change"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "mmu_slice"
lef = "build/flow/mmu_slice/views/mmu_slice.lef"
gds = "build/flow/mmu_slice/final/final.gds"
lib = { slow = "build/flow/mmu_slice/views/mmu_slice_slow.lib", fast = "build/flow/mmu_slice/views/mmu_slice_fast.lib", typical = "build/flow/mmu_slice/views/mmu_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched by location after global placement"

# the control port answers OKAY or SLVERR, whose low bit is 0, as the interface specifies
[[allow]]
what = "constant_output"
names = ["ctl_axi_bresp[0]", "ctl_axi_rresp[0]"]
reason = "the control port answers OKAY or SLVERR, both with bit 0 low, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ctl_axi_araddr[0]", "ctl_axi_araddr[1]", "ctl_axi_awaddr[0]", "ctl_axi_awaddr[1]"]
reason = "control registers are word aligned and address bits 1 to 0 are ignored, as the interface specifies"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ctl_n"]
modes = ["func"]
reason = "asynchronous resets, each into a two-register synchronizer on its own domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ctl_n"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers in shift, and the resets are held inactive by the tester"

[[retimed]]
registers = ["u_east0.u_r.*", "u_east1.u_r.*", "u_east2.u_r.*", "u_east3.u_r.*"]
reason = "synthesis joins the reset rlast register of each east read register with its output net, which the RTL names apart"

[[mode]]
name = "func"
sdc = ["constraints/mmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_top.shift.sdc"]

# ports whose budgets the specification sets beyond the locked ones (the physical plan, section Port budgets)
[[timing.port]]
name = "clk_div_phase"
modes = ["func"]
input_ns = [0.0, 0.469]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

# shift: the tester keeps a fifth of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the change's own targets, set before its first run (the metal-only change's plan, section Goals)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100                          # the 66 nets whose pins change, and half as many again for neighbours the router moves
