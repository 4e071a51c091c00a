name,figure,value
mmu_slice,bench_hit_bytes_per_cycle,32
mmu_slice,bench_hit_latency,6
mmu_slice,bench_response_latency,3
mmu_slice,cell_area_um2,5689.16
mmu_slice,core_area_um2,12505.8
mmu_slice,die_area_um2,12775.2
mmu_slice,excepted_endpoints,0
mmu_slice,exceptions,4
mmu_slice,hold_slack_ns,0.006734
mmu_slice,period_ns,0.938
mmu_slice,power_mw,37.2951
mmu_slice,setup_slack_ns,0.027604
mmu_slice,synth_cells,26421
mmu_slice,timed_endpoints,35916
mmu_slice,wire_length_um,288781
