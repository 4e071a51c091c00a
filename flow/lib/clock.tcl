source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/report.tcl
source flow/lib/clock_gates.tcl
source flow/lib/clock_pins.tcl
source flow/lib/survey.tcl
source flow/lib/scan.tcl

read_db $build_dir/place/place.odb
apply_layer_settings
read_constraints
estimate_parasitics -placement

# the level's own tree: cells, limits and the macro clock pins that it leaves out and hangs on again
source flow/$level/clock.tcl
mark_clock_tree_built

# the scan chains take their flip-flops leaf by leaf, before any repair sees the links
order_scan_chains_by_leaf $level_scan_first_chain $level_scan_chains

# port budgets count from the tree's mean arrival from here on, so the constraints are read again before any repair
estimate_parasitics -placement
read_constraints
report_insertion_delay $level_clock clock_tree
report_stage clock_tree

repair_timing -setup -setup_margin $level_clock_setup_margin
repair_hold $level_clock_hold_margin $level_clock_setup_margin
detailed_placement
estimate_parasitics -placement
report_stage clock_repair

# setup and hold again on global routes, which the global-route stage takes over as they stand: on the placement
# estimate alone the tree's repair missed the single long nets that global route sends round (6.8 to 113 ps, runs L26 to L32)
estimate_on_global_routes
report_stage clock_groute
repair_on_global_routes clock $level_clock_setup_margin $level_clock_hold_margin $level_clock_repair_rounds
check_placement -verbose
global_connect
check_supplies

estimate_global_routes
report_insertion_delay $level_clock clock
report_clock_gates $build_dir/clock/clock_gates.txt
report_stage clock
write_route_survey $build_dir/clock/survey
write_global_route_segments $build_dir/clock/clock.segments
write_db $build_dir/clock/clock.odb
write_def $build_dir/clock/clock.def
