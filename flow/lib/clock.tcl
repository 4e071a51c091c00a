source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/report.tcl
source flow/lib/clock_gates.tcl
source flow/lib/clock_pins.tcl

read_db $build_dir/place/place.odb
apply_layer_settings
read_constraints
estimate_parasitics -placement

# the level's own tree: cells, limits and the macro clock pins that it leaves out and hangs on again
source flow/$level/clock.tcl
mark_clock_tree_built

# port budgets count from the tree's mean arrival from here on, so the constraints are read again before any repair
estimate_parasitics -placement
read_constraints
report_insertion_delay $level_clock clock_tree
report_stage clock_tree

repair_timing -setup -setup_margin $level_clock_setup_margin
repair_timing -hold -hold_margin $level_clock_hold_margin -setup_margin $level_clock_setup_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_insertion_delay $level_clock clock
report_clock_gates $build_dir/clock/clock_gates.txt
report_stage clock
write_db $build_dir/clock/clock.odb
write_def $build_dir/clock/clock.def
