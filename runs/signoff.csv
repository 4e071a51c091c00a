name,figure,value
mmu_slice,bench_hit_bytes_per_cycle,32
mmu_slice,bench_hit_latency,6
mmu_slice,bench_response_latency,3
mmu_slice,cell_area_um2,5593.56
mmu_slice,core_area_um2,12505.3
mmu_slice,die_area_um2,12789.8
mmu_slice,excepted_endpoints,0
mmu_slice,exceptions,4
mmu_slice,hold_slack_ns,0.002635
mmu_slice,period_ns,0.938
mmu_slice,power_mw,37.1908
mmu_slice,setup_slack_ns,0.018473
mmu_slice,synth_cells,26421
mmu_slice,timed_endpoints,35916
mmu_slice,wire_length_um,314291
mmu_top,bench_hit_bytes_per_cycle,32
mmu_top,bench_hit_latency,6
mmu_top,bench_response_latency,3
mmu_top,cell_area_um2,3194.68
mmu_top,core_area_um2,87638.2
mmu_top,die_area_um2,88931
mmu_top,excepted_endpoints,8
mmu_top,exceptions,8
mmu_top,hold_slack_ns,0.000157
mmu_top,max_delays_ns,0.938
mmu_top,period_ns,0.938
mmu_top,power_mw,215.1
mmu_top,setup_slack_ns,0.022991
mmu_top,synth_cells,11501
mmu_top,timed_endpoints,29404
mmu_top,wire_length_um,766430
mmu_top-fault_count,bench_hit_bytes_per_cycle,32
mmu_top-fault_count,bench_hit_latency,6
mmu_top-fault_count,bench_response_latency,3
mmu_top-fault_count,cell_area_um2,3236.19
mmu_top-fault_count,core_area_um2,87638.2
mmu_top-fault_count,die_area_um2,88931
mmu_top-fault_count,excepted_endpoints,8
mmu_top-fault_count,exceptions,8
mmu_top-fault_count,hold_slack_ns,0.001893
mmu_top-fault_count,max_delays_ns,0.938
mmu_top-fault_count,period_ns,0.938
mmu_top-fault_count,power_mw,215.111
mmu_top-fault_count,setup_slack_ns,0.022311
mmu_top-fault_count,synth_cells,11694
mmu_top-fault_count,timed_endpoints,29554
mmu_top-fault_count,wire_length_um,771702
mmu_top-unmapped_slverr,bench_hit_bytes_per_cycle,32
mmu_top-unmapped_slverr,bench_hit_latency,6
mmu_top-unmapped_slverr,bench_response_latency,3
mmu_top-unmapped_slverr,cell_area_um2,3236.19
mmu_top-unmapped_slverr,core_area_um2,87638.2
mmu_top-unmapped_slverr,die_area_um2,88931
mmu_top-unmapped_slverr,excepted_endpoints,8
mmu_top-unmapped_slverr,exceptions,8
mmu_top-unmapped_slverr,hold_slack_ns,0.001892
mmu_top-unmapped_slverr,max_delays_ns,0.938
mmu_top-unmapped_slverr,period_ns,0.938
mmu_top-unmapped_slverr,power_mw,215.114
mmu_top-unmapped_slverr,setup_slack_ns,0.02231
mmu_top-unmapped_slverr,synth_cells,11705
mmu_top-unmapped_slverr,timed_endpoints,29562
mmu_top-unmapped_slverr,wire_length_um,772140
