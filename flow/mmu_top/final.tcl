source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/lib/rc_fit.tcl
source flow/mmu_top/clock_report.tcl
source flow/lib/clock_gates.tcl

read_tree_stage $build_dir/eco/eco.odb

# every row filled, supplies of the new cells joined
filler_placement $level_fill_cells
global_connect
check_placement -verbose
check_supplies

write_db $build_dir/final/final.odb
write_def $build_dir/final/final.def
write_verilog -remove_cells $level_physical_cells $build_dir/final/final.v

# extracted timing and the clock branches as routed
extract_wires $build_dir/final/final.spef
report_clock_branches $build_dir/final/clock_tree.txt
report_clock_gates $build_dir/final/clock_gates.txt
report_port_references $build_dir/final/port_references.txt
report_stage final
write_endpoint_slacks $build_dir/final/extracted_slack.txt

# the fit of the global-route estimates is read on the netlist that global route saw, extracted before the eco changed it
report_rc_fit $build_dir/route/groute_slack.txt $build_dir/eco/route_slack.txt $build_dir/final/rc_fit.txt
