global_route -start_incremental

# sign-off reads slew on the scan enable nets too, which the functional constraints hold constant,
# so the design repair runs with them free
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_constraints

# hold on extracted wires: the estimates leave a few ends at the fast corner some ps short of sign-off's reading
repair_timing -setup -setup_margin $level_route_setup_margin
repair_hold $level_route_hold_margin $level_route_setup_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $level_min_layer -top_routing_layer $level_max_layer \
    -output_drc $build_dir/final/route_drc.rpt -verbose 1

# routing the repair's own cells can leave an end short of hold: where extraction finds one, hold is repaired again on
# the extracted wires and the nets that it changed are routed again, up to twice
for {set round 1} {$round <= 2} {incr round} {
    extract_wires $build_dir/final/eco.spef
    set hold [worst_slack -min -scene fast]
    if {$hold >= 0} {
        break
    }
    flow_note [format "final: round %d for hold WNS %.1f ps on extracted wires" $round $hold]
    global_route -start_incremental
    repair_hold $level_route_hold_margin $level_route_setup_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $level_min_layer -top_routing_layer $level_max_layer \
        -output_drc $build_dir/final/route_drc.rpt -verbose 1
}
