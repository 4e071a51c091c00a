# standard cells of the level's own logic: no macros, taps, fill or decap
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc area_figures {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set cells [logic_cells]
    foreach inst $cells {
        set cell_area [expr {$cell_area + [inst_area $inst] / ($units * $units)}]
    }
    set macro_area 0.0
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + [inst_area $inst] / ($units * $units)}]
            incr macros
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
    set die [$block getDieArea]
    return [dict create cells [llength $cells] cell_area $cell_area macros $macros macro_area $macro_area \
        core_area $core_area utilization [expr {($cell_area + $macro_area) / $core_area}] \
        die_width [expr {double([$die dx]) / $units}] die_height [expr {double([$die dy]) / $units}]]
}

proc flow_note {text} {
    puts "flow: $text"
}

# setup at the slow corner and hold at the fast one, with the SDC's derates and uncertainty
proc report_stage {stage} {
    set dir $::build_dir/$::env(FLOW_STAGE)/$stage
    set figures [area_figures]
    set setup_wns [worst_slack -max -scene slow]
    set setup_tns [total_negative_slack -max -scene slow]
    set hold_wns [worst_slack -min -scene fast]
    set hold_tns [total_negative_slack -min -scene fast]
    dict set figures setup_wns $setup_wns
    dict set figures setup_tns $setup_tns
    dict set figures hold_wns $hold_wns
    dict set figures hold_tns $hold_tns

    set file [open $dir.figures.txt w]
    dict for {name value} $figures {
        puts $file [format "%-12s %s" $name [expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.3f $value] : $value}]]
    }
    close $file
    flow_note [format "%s: %d cells, cell area %.1f um2, utilization %.1f%%, setup WNS %.1f ps TNS %.0f ps (slow), hold WNS %.1f ps (fast)" \
        $stage [dict get $figures cells] [dict get $figures cell_area] [expr {100 * [dict get $figures utilization]}] \
        $setup_wns $setup_tns $hold_wns]

    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $dir.setup_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $dir.hold_fast.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir.electrical.rpt
    report_design_area > $dir.area.rpt
    return $figures
}

# mean arrival at the register clock pins per corner, the insertion delay that the level above drives early
proc report_insertion_delay {clock stage} {
    set file [open $::build_dir/$::env(FLOW_STAGE)/$stage.insertion.txt w]
    set figures {}
    foreach corner [dict keys $::corners] {
        set delay [mean_clock_arrival $clock $corner]
        dict set figures $corner $delay
        puts $file [format "%-8s %.1f" $corner $delay]
    }
    close $file
    flow_note "$stage: insertion delay of $clock [join [lmap {corner delay} $figures { format "%s %.1f ps" $corner $delay }] {, }]"
    report_clock_skew -clock $clock -digits 1 > $::build_dir/$::env(FLOW_STAGE)/$stage.skew.rpt
    return $figures
}

# markers in a report of the router's checker
proc count_markers {path} {
    set file [open $path]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# the flow stops on an unconstrained endpoint or any other gap that check_setup finds
proc check_constraints {} {
    set path $::build_dir/$::env(FLOW_STAGE)/check_setup.rpt
    check_setup -verbose > $path
    set file [open $path]
    set text [string trim [read $file]]
    close $file
    # spare flip-flops have their clock pins tied low until a metal-only change takes one: their clock pins are the only
    # unclocked ones that may stand, and a section of the report that lists nothing else goes
    set kept {}
    set section {}
    set spares 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s+spare_\d+_flop/CLK$} $line] && [string match "*unclocked register/latch pins*" [lindex $section 0]]} {
            incr spares
            continue
        }
        if {[string match "Warning: *" $line] || [string match "Error: *" $line]} {
            if {[llength $section] > 1 || ([llength $section] == 1 && ![string match "*unclocked register/latch pins*" [lindex $section 0]])} {
                lappend kept {*}$section
            }
            set section [list $line]
        } else {
            lappend section $line
        }
    }
    if {[llength $section] > 1 || ([llength $section] == 1 && ![string match "*unclocked register/latch pins*" [lindex $section 0]])} {
        lappend kept {*}$section
    }
    if {$spares} {
        flow_note "check_setup: $spares unclocked clock pins of spare flip-flops passed by"
    }
    set text [string trim [join $kept "\n"]]
    if {$text ne ""} {
        puts $text
        error "check_setup found gaps in the constraints, see $path"
    }
}

# every macro inside the core, on the manufacturing grid, upright or mirrored, and clear of the others
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name is not fixed"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
}

# every supply pin of every instance on a supply net, and each supply net's shapes connected
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}
