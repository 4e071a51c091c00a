source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/eco/common.tcl

read_tree_stage $build_dir/patch/patch.odb
set start_nets [read_list $build_dir/patch/start_nets.txt]

# the changed nets on their global routes; no repair runs, since a metal-only change can add no cell
detailed_route -bottom_routing_layer $level_min_layer -top_routing_layer $level_max_layer \
    -output_drc $build_dir/route/drc.rpt
flow_note "eco: [count_markers $build_dir/route/drc.rpt] routing violations"
extract_wires $build_dir/route/route.spef
report_stage route
flow_note [format "eco: hold WNS %.1f ps at the change's own ends" [patch_hold_slack $start_nets]]
write_db $build_dir/route/route.odb
