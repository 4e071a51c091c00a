{
  "top": "mmu_top",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/mmu_secded_pkg.sv",
    "rtl/mmu_register_slice.sv",
    "rtl/mmu_pipeline_register.sv",
    "rtl/mmu_clock_gate.sv",
    "rtl/mmu_reset_sync.sv",
    "rtl/mmu_sram_256x34.sv",
    "rtl/mmu_sram_2048x39.sv",
    "rtl/mmu_slice*.sv",
    "rtl/mmu_top*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.938, "target_ns": 0.938}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mmu_tb",
    "files": ["tb/mmu_tb*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets +seed=8",
      "+test=shootdown",
      "+test=ecc",
      "+test=pmt_full",
      "+test=fill_race",
      "+test=shared_tables",
      "+test=ordering",
      "+test=replacement"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mmu_tb_model.sv",
  "macros": ["fakeram7_2048x39", "fakeram7_256x34", "mmu_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/mmu_top/setup.tcl", "sdc": ["constraints/mmu_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
