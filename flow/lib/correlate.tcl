source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/report.tcl

# global routes run longer than the detailed routes on short nets, so their estimates take values fitted on their own lengths
if {[info exists level_groute_layer_rc]} {
    set layer_rc [dict merge $layer_rc $level_groute_layer_rc]
}

# with a fit given, the estimates take its per-layer values
set dir $build_dir/correlate
set label before
if {[info exists ::env(FLOW_RC_FIT)] && $::env(FLOW_RC_FIT) ne ""} {
    source $::env(FLOW_RC_FIT)
    set layer_rc [dict merge $layer_rc $global_layer_rc]
    set label after
}

read_db $build_dir/final/final.odb
apply_layer_settings
read_constraints

# setup slack of every endpoint on the global route's estimates
apply_route_adjustments
global_route -allow_congestion -congestion_iterations 100
estimate_global_routes
if {$label eq "before"} {
    report_wire_length -net * -global_route -detailed_route -verbose -file $dir/wire_lengths.txt
    set file [open $dir/clock_nets.txt w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            puts $file [$net getName]
        }
    }
    close $file
}
set estimated {}
foreach pin [sta::endpoints] {
    dict set estimated [get_full_name $pin] [get_property $pin slack_max]
}

# then on the extracted wires; the slow corner is the worst for setup
extract_wires $dir/extracted_$label.spef
set extracted {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
        lappend extracted [list [get_full_name $pin] $slack]
    }
}
set worst [lrange [lsort -real -index 1 $extracted] 0 1999]

set file [open $dir/endpoints_$label.txt w]
puts $file [format "%-70s %10s %10s %10s" endpoint extracted groute difference]
set within 0
foreach item $worst {
    lassign $item name slack
    set estimate [dict get $estimated $name]
    set difference [expr {$estimate - $slack}]
    if {abs($difference) <= 30.0} {
        incr within
    }
    puts $file [format "%-70s %10.1f %10.1f %10.1f" $name $slack $estimate $difference]
}
close $file
flow_note [format "correlate %s: %d of %d worst setup endpoints within 30 ps of extraction (%.1f%%)" \
    $label $within [llength $worst] [expr {100.0 * $within / [llength $worst]}]]
