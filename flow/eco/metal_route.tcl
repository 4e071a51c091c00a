source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/eco/common.tcl

read_tree_stage $build_dir/patch/patch.odb
set start_nets [read_list $build_dir/patch/start_nets.txt]

# no repair runs, since a metal-only change can add no cell
route_changed_nets
flow_note [format "eco: hold WNS %.1f ps at the change's own ends" [patch_hold_slack $start_nets]]
write_db $build_dir/route/route.odb
