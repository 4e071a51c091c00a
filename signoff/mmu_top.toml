include = "signoff/mmu_top.limits.toml"
design = "designs/mmu_top.json"

[files]
synth = "build/flow/mmu_top/synth/netlist.v"
def = "build/flow/mmu_top/final/final.def"
gds = "build/flow/mmu_top/final/final.gds"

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
