# hold on extracted wires: the estimates leave a few ends at the fast corner some ps short of sign-off's reading
global_route -start_incremental
repair_timing -setup -setup_margin $level_route_setup_margin
repair_timing -hold -hold_margin $level_route_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $level_min_layer -top_routing_layer $level_max_layer \
    -output_drc $build_dir/final/route_drc.rpt -verbose 1
