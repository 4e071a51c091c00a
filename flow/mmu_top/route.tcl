source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/lib/rc_fit.tcl
source flow/lib/survey.tcl

read_tree_stage $build_dir/cts/cts.odb

# global routes run longer than the drawn wires, so their estimates take the values fitted on their own lengths
set layer_rc [dict merge $layer_rc $level_groute_layer_rc]
apply_layer_settings
apply_route_adjustments

# the tree stage's last fresh global route, on which it read its own timing last: routed afresh here, the tree's
# database read 0.1 to 49.5 ps below the tree (runs top 32 to 44), so that the tree's margin had to cover detours that
# no later stage kept
read_global_route_segments $build_dir/cts/cts.segments
estimate_global_routes
report_stage groute

# setup and hold on the global routes; repair_design is left out here, since on global routes it buffers
# every net over a slice for crosstalk (15,000 buffers), which no limit asks for
global_route -start_incremental
repair_timing -setup -setup_margin $level_route_setup_margin {*}$level_repair_options
repair_hold $level_route_hold_margin $level_route_setup_margin $level_repair_options

detailed_placement
global_route -end_incremental
estimate_global_routes
report_stage groute_repair

write_route_survey $build_dir/route/survey

# the routed netlist's slack on global-route estimates, for the fit against extraction at the final stage
write_endpoint_slacks $build_dir/route/groute_slack.txt

detailed_route -bottom_routing_layer $level_min_layer -top_routing_layer $level_max_layer \
    -output_drc $build_dir/route/drc.rpt
# lengths by layer of both routes of every net, and the clock nets, for the per-layer fit against extraction
report_wire_length -net * -global_route -detailed_route -verbose -file $build_dir/route/wire_lengths.txt
set file [open $build_dir/route/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $file [$net getName]
    }
}
close $file
write_db $build_dir/route/route.odb
