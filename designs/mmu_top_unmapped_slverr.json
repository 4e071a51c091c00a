{
  "top": "mmu_top",
  "files": [
    "build/eco/unmapped_slverr/src/rtl/mmu_pkg.sv",
    "build/eco/unmapped_slverr/src/rtl/mmu_secded_pkg.sv",
    "build/eco/unmapped_slverr/src/rtl/mmu_register_slice.sv",
    "build/eco/unmapped_slverr/src/rtl/mmu_pipeline_register.sv",
    "build/eco/unmapped_slverr/src/rtl/mmu_clock_gate.sv",
    "build/eco/unmapped_slverr/src/rtl/mmu_reset_sync.sv",
    "build/eco/unmapped_slverr/src/rtl/mmu_sram_256x34.sv",
    "build/eco/unmapped_slverr/src/rtl/mmu_sram_2048x39.sv",
    "build/eco/unmapped_slverr/src/rtl/mmu_slice*.sv",
    "build/eco/unmapped_slverr/src/rtl/mmu_top*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.938, "target_ns": 0.938}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mmu_tb",
    "files": ["build/eco/unmapped_slverr/src/tb/mmu_tb*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=resets +seed=8",
      "+test=shootdown",
      "+test=ecc",
      "+test=pmt_full",
      "+test=fill_race",
      "+test=shared_tables",
      "+test=ordering",
      "+test=replacement",
      "+test=fault_count",
      "+test=unmapped_slverr"
    ]
  },
  "spec": "build/eco/unmapped_slverr/src/doc/spec.rst",
  "model": "build/eco/unmapped_slverr/src/tb/mmu_tb_model.sv",
  "macros": ["fakeram7_2048x39", "fakeram7_256x34", "mmu_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/mmu_top/setup.tcl", "sdc": ["constraints/mmu_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
