source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/eco/common.tcl

read_tree_stage $build_dir/patch/patch.odb
set start_cells [read_list $build_dir/patch/start_cells.txt]
set start_nets [read_list $build_dir/patch/start_nets.txt]

# the nets of the patch and its repair, routed on their global routes
route_changed_nets

# the scan enable is constant in func, so its slew is repaired with the case analysis lifted, as the top's own eco does
proc repair_slew_with_scan_free {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 30 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# repair on extracted wires, where the extraction finds setup, hold or slew misses; start cells and the start's own nets
# stay as they are
freeze_start $start_cells $start_nets
for {set round 1} {$round <= 2} {incr round} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    with_output_to_variable report {report_check_types -max_slew -violators}
    set over [regexp -all {VIOLATED} $report]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set setup [worst_slack -max -scene slow]
    set hold [worst_slack -min -scene fast]
    set patch_hold [patch_hold_slack $start_nets]
    flow_note [format "eco: hold WNS %.1f ps at the patch's own ends, against a margin of %.1f ps" $patch_hold $eco_hold_margin]
    if {$over == 0 && $setup >= 0 && $hold >= 0 && $patch_hold >= $eco_hold_margin} {
        break
    }
    flow_note [format "eco: round %d for %d pins over the slew limit, setup WNS %.1f ps and hold WNS %.1f ps on extracted wires" $round $over $setup $hold]
    global_route -start_incremental
    if {$over} {
        repair_slew_with_scan_free
    }
    repair_timing -setup -setup_margin $level_eco_setup_margin {*}$level_repair_options
    set freed [free_start_hold_ends $start_nets 1.0]
    flow_note "eco: [llength $freed] start nets into ends under 1 ps of hold freed for the hold repair"
    repair_hold $eco_hold_margin $level_eco_setup_margin $level_repair_options
    legalize_new_cells $start_cells
    global_route -end_incremental
    detailed_route -bottom_routing_layer $level_min_layer -top_routing_layer $level_max_layer \
        -output_drc $build_dir/route/drc_$round.rpt
    flow_note "eco: round $round, [count_markers $build_dir/route/drc_$round.rpt] routing violations"
    extract_wires $build_dir/route/route.spef
}
report_stage repair
flow_note [format "eco: hold WNS %.1f ps at the patch's own ends after the repairs" [patch_hold_slack $start_nets]]
thaw_start
write_db $build_dir/route/route.odb
