# global routes, pins and the worst paths' nets of a stage, which flow/lib/route_survey.py turns into the
# congestion tables, the map and the list of nets that global route sends round
proc write_route_survey {dir {path_count 2000}} {
    file mkdir $dir
    write_global_route_segments $dir/segments.txt
    write_def $dir/survey.def
    set block [ord::get_db_block]

    # pins of every routed net
    set file [open $dir/net_pins.txt w]
    puts $file "units [$block getDbUnitsPerMicron]"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points $x $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $points] >= 4} {
            puts $file "[$net getName] [$net getSigType] $points"
        }
    }
    close $file

    # worst setup path to each of the latest endpoints at SS, with the nets it runs on
    set file [open $dir/worst_paths.txt w]
    foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                      -sort_by_slack -scene slow] {
        set nets {}
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
                lappend nets [get_full_name $net]
            }
        }
        puts $file "[get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]] $nets"
    }
    close $file
}
