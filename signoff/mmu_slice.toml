include = "signoff/mmu_slice.limits.toml"
design = "designs/mmu_slice.json"

[files]
synth = "build/flow/mmu_slice/synth/netlist.v"
def = "build/flow/mmu_slice/final/final.def"
gds = "build/flow/mmu_slice/final/final.gds"

[[macro]]
name = "fakeram7_256x34"

# the slice is tested where it stands, in the top's bench, which holds the table SRAMs
[[macro]]
name = "fakeram7_2048x39"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[mode]]
name = "func"
sdc = ["constraints/mmu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_slice.shift.sdc"]

# port budgets of the slice, derived from the top's in the physical plan, section Port budgets; the minimum input delays of
# the east inputs from the top's earliest arrival at the slice pins, less 10 ps
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.011, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "walk_*"
modes = ["func"]
input_ns = [0.029, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.013, 0.610]

[[timing.port]]
name = "sd_*"
modes = ["func"]
input_ns = [0.009, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

# shift: the tester keeps a fifth of the 10 ns period; the inputs that the top drives from its own logic keep the
# minimum delays of func, and every other input 0
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.029, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.011, 2.0]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.013, 2.0]

[[timing.port]]
name = "sd_*"
modes = ["shift"]
input_ns = [0.009, 2.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
