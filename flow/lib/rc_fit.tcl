# the wire-fit target: global-route slack within this window (ps) of extracted slack on this many latest endpoints
set fit_endpoints 2000
set fit_window 30

# setup slack at the slow corner of every endpoint among the latest, one line each: slack in ps, then the endpoint
proc write_endpoint_slacks {path} {
    set file [open $path w]
    foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count [expr {3 * $::fit_endpoints}] \
            -endpoint_path_count 1 -sort_by_slack] {
        puts $file [format "%.2f %s" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
    close $file
}

proc read_endpoint_slacks {path} {
    set slacks {}
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
        dict set slacks [lindex $line 1] [lindex $line 0]
    }
    close $file
    return $slacks
}

# global-route slack against extracted slack on the latest endpoints after extraction: the share within the window,
# the mean and the spread of the difference, and the worst endpoints off the fit
proc report_rc_fit {estimate_path extracted_path report_path} {
    set estimate [read_endpoint_slacks $estimate_path]
    set extracted [read_endpoint_slacks $extracted_path]
    set ranked [lsort -real -index 1 [lmap {endpoint slack} $extracted { list $endpoint $slack }]]
    set ranked [lrange $ranked 0 [expr {$::fit_endpoints - 1}]]
    set within 0
    set compared 0
    set sum 0.0
    set squares 0.0
    set missing 0
    set off {}
    foreach pair $ranked {
        lassign $pair endpoint slack
        if {![dict exists $estimate $endpoint]} {
            incr missing
            continue
        }
        set difference [expr {[dict get $estimate $endpoint] - $slack}]
        incr compared
        set sum [expr {$sum + $difference}]
        set squares [expr {$squares + $difference * $difference}]
        if {abs($difference) <= $::fit_window} {
            incr within
        } else {
            lappend off [list $endpoint [dict get $estimate $endpoint] $slack $difference]
        }
    }
    set file [open $report_path w]
    if {$compared == 0} {
        puts $file "no endpoint compared"
        close $file
        error "rc fit: no endpoint compared"
    }
    set mean [expr {$sum / $compared}]
    set spread [expr {sqrt(max(0.0, $squares / $compared - $mean * $mean))}]
    set share [expr {100.0 * $within / $compared}]
    puts $file [format "endpoints      %d latest after extraction, %d compared, %d without a global-route slack" \
        [llength $ranked] $compared $missing]
    puts $file [format "within %g ps   %d (%.1f%%, target 95%%)" $::fit_window $within $share]
    puts $file [format "difference     mean %+.1f ps, spread %.1f ps (global route less extraction)" $mean $spread]
    puts $file "\nworst endpoints off the fit: global route, extracted, difference (ps)"
    foreach entry [lrange [lsort -real -decreasing -index 3 [lmap entry $off { lset entry 3 [expr {abs([lindex $entry 3])}]; set entry }]] 0 19] {
        lassign $entry endpoint estimated slack difference
        puts $file [format "%8.1f %8.1f %8.1f  %s" $estimated $slack $difference $endpoint]
    }
    close $file
    flow_note [format "rc fit: %.1f%% of %d endpoints within %g ps, mean difference %+.1f ps" $share $compared $::fit_window $mean]
}
