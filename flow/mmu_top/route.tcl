source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/mmu_top/rc_fit.tcl

read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_sdc $level_sdc
set_propagated_clock [all_clocks]
apply_layer_settings

# global route on M2 to M7; M8 and M9 carry the supply mesh only
set_global_routing_layer_adjustment $level_min_layer-$level_max_layer $level_layer_adjustment
global_route -allow_congestion -congestion_iterations 100 \
    -congestion_report_file $build_dir/route/congestion.rpt \
    -guide_file $build_dir/route/route.guide
estimate_parasitics -global_routing
report_stage groute

# repair on the global routes only where the tree's margins did not hold
if {[worst_slack -max -scene slow] < 0 || [worst_slack -min -scene fast] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $level_route_setup_margin
    repair_timing -hold -hold_margin $level_route_hold_margin -setup_margin $level_route_setup_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_stage groute_repair
}

# the routed netlist's slack on global-route estimates, for the fit against extraction at the final stage
write_endpoint_slacks $build_dir/route/groute_slack.txt

detailed_route -bottom_routing_layer $level_min_layer -top_routing_layer $level_max_layer \
    -output_drc $build_dir/route/drc.rpt
write_db $build_dir/route/route.odb
