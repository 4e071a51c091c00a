source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/report.tcl
source flow/lib/clock_gates.tcl
source flow/lib/rc_fit.tcl

read_db $build_dir/groute/groute.odb
apply_layer_settings
read_constraints

detailed_route -bottom_routing_layer $level_min_layer -top_routing_layer $level_max_layer \
    -output_drc $build_dir/final/route_drc.rpt -verbose 1

# timing of the routed wires, before any repair on them, and the routed netlist that global route estimated
extract_wires $build_dir/final/route.spef
report_stage route
write_endpoint_slacks $build_dir/final/route_slack.txt
write_db $build_dir/final/route.odb

# repairs on extracted wires, where the level asks for them
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}

# the kit's technology LEF holds no antenna rules, so this check can find nothing on ASAP7
set antennas [check_antennas -report_file $build_dir/final/antenna.rpt]
flow_note "final: $antennas antenna violations"

filler_placement $level_fill_cells
global_connect
check_placement -verbose
check_supplies
flow_note "final: [count_markers $build_dir/final/route_drc.rpt] routing violations"

# the router's patches go with extraction, so the database and DEF are written first
write_db $build_dir/final/final.odb
write_def $build_dir/final/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $level_fill_cells] $build_dir/final/final.v

extract_wires $build_dir/final/final.spef
report_insertion_delay $level_clock final
report_clock_gates $build_dir/final/clock_gates.txt
report_port_references $build_dir/final/port_references.txt
report_stage final

# the fit of the global-route estimates, on the netlist that global route saw, extracted before any repair changed it
report_rc_fit $build_dir/groute/groute_slack.txt $build_dir/final/route_slack.txt $build_dir/final/rc_fit.txt
