source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/report.tcl
source flow/lib/rc_fit.tcl

# the stage before: the clock tree where the level has one, else the placement
set from place
if {[info exists ::env(FLOW_FROM)] && $::env(FLOW_FROM) ne ""} {
    set from $::env(FLOW_FROM)
}
read_db $build_dir/$from/$from.odb
read_constraints
apply_layer_settings

# the router orders the nets by their slack, so it reads the stage before on the placement estimate
estimate_parasitics -placement

# global routes run longer than the detailed routes on short nets, so their estimates take values fitted on their own lengths
if {[info exists level_groute_layer_rc]} {
    set layer_rc [dict merge $layer_rc $level_groute_layer_rc]
}
apply_layer_settings

# the congestion map is kept even where the route overflows, so that its cause can be read
apply_route_adjustments
global_route -allow_congestion -verbose -congestion_iterations 100 \
    -congestion_report_file $build_dir/groute/congestion.rpt \
    -guide_file $build_dir/groute/route.guide

estimate_global_routes
report_stage groute

# setup repair on the global routes, where the level asks for it: the tree's repair reads the placement estimate, and a
# long net that global route sends round reads up to 100 ps later here (run L30)
if {[info exists level_groute_setup_margin]} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $level_groute_setup_margin
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    estimate_global_routes
    report_stage groute_repair
}
write_endpoint_slacks $build_dir/groute/groute_slack.txt
write_db $build_dir/groute/groute.odb
write_def $build_dir/groute/groute.def
