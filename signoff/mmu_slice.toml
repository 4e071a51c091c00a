include = "signoff/mmu_slice.limits.toml"
design = "designs/mmu_slice.json"

[files]
synth = "build/flow/mmu_slice/synth/netlist.v"
def = "build/flow/mmu_slice/final/final.def"
gds = "build/flow/mmu_slice/final/final.gds"

[[macro]]
name = "fakeram7_256x34"

[[mode]]
name = "func"
sdc = ["constraints/mmu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_slice.shift.sdc"]
