name,figure,value
mmu_slice,bench_hit_bytes_per_cycle,32
mmu_slice,bench_hit_latency,6
mmu_slice,bench_response_latency,3
mmu_slice,cell_area_um2,5499.04
mmu_slice,core_area_um2,12505.3
mmu_slice,die_area_um2,12789.8
mmu_slice,excepted_endpoints,0
mmu_slice,exceptions,4
mmu_slice,hold_slack_ns,0.001478
mmu_slice,period_ns,0.938
mmu_slice,power_mw,37.2717
mmu_slice,setup_slack_ns,0.000401
mmu_slice,synth_cells,26421
mmu_slice,timed_endpoints,35916
mmu_slice,wire_length_um,314208
mmu_top,bench_hit_bytes_per_cycle,32
mmu_top,bench_hit_latency,6
mmu_top,bench_response_latency,3
mmu_top,cell_area_um2,3125.44
mmu_top,core_area_um2,87638.2
mmu_top,die_area_um2,88931
mmu_top,excepted_endpoints,8
mmu_top,exceptions,8
mmu_top,hold_slack_ns,0.000519
mmu_top,max_delays_ns,0.938
mmu_top,period_ns,0.938
mmu_top,power_mw,215.357
mmu_top,setup_slack_ns,0.014169
mmu_top,synth_cells,11501
mmu_top,timed_endpoints,29404
mmu_top,wire_length_um,764985
mmu_top-fault_count,bench_hit_bytes_per_cycle,32
mmu_top-fault_count,bench_hit_latency,6
mmu_top-fault_count,bench_response_latency,3
mmu_top-fault_count,cell_area_um2,3161.96
mmu_top-fault_count,core_area_um2,87638.2
mmu_top-fault_count,die_area_um2,88931
mmu_top-fault_count,excepted_endpoints,8
mmu_top-fault_count,exceptions,8
mmu_top-fault_count,hold_slack_ns,0.001289
mmu_top-fault_count,max_delays_ns,0.938
mmu_top-fault_count,period_ns,0.938
mmu_top-fault_count,power_mw,215.37
mmu_top-fault_count,setup_slack_ns,0.013742
mmu_top-fault_count,synth_cells,11694
mmu_top-fault_count,timed_endpoints,29554
mmu_top-fault_count,wire_length_um,769963
