source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/report.tcl
source flow/lib/rc_fit.tcl
source flow/lib/survey.tcl

# the stage before: the clock tree where the level has one, else the placement
set from place
if {[info exists ::env(FLOW_FROM)] && $::env(FLOW_FROM) ne ""} {
    set from $::env(FLOW_FROM)
}
read_db $build_dir/$from/$from.odb
read_constraints
apply_layer_settings

# global routes run longer than the drawn wires on short nets, so their estimates take values fitted on their own lengths
if {[info exists level_groute_layer_rc]} {
    set layer_rc [dict merge $layer_rc $level_groute_layer_rc]
}
apply_layer_settings
apply_route_adjustments

# a stage before that repaired on global routes leaves them, and this stage goes on from them as they stand
set segments $build_dir/$from/$from.segments
if {[file exists $segments]} {
    read_global_route_segments $segments
} else {
    # the router orders the nets by their slack, so it reads the stage before on the placement estimate
    estimate_parasitics -placement
    global_route -allow_congestion -verbose -congestion_iterations 100 \
        -congestion_report_file $build_dir/groute/congestion.rpt \
        -guide_file $build_dir/groute/route.guide
}
estimate_global_routes
report_stage groute

# setup repair on the global routes, where the level asks for it
if {[info exists level_groute_setup_margin]} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $level_groute_setup_margin
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    estimate_global_routes
    report_stage groute_repair
}
write_route_survey $build_dir/groute/survey
write_endpoint_slacks $build_dir/groute/groute_slack.txt
write_db $build_dir/groute/groute.odb
write_def $build_dir/groute/groute.def
