set report [open $::env(HOLD_REPORT) w]
set faults 0

proc say {text} {
    puts $text
    puts $::report $text
}

proc finish {} {
    if {$::faults} {
        say "PATCH HOLD FAIL: $::faults faults"
    } else {
        say "PATCH HOLD PASS"
    }
    close $::report
    exit [expr {$::faults ? 1 : 0}]
}

proc need {path what} {
    if {$path eq "" || ![file readable $path]} {
        say "FAIL $what: '$path' is missing"
        incr ::faults
        finish
    }
}

foreach {variable what} {HOLD_NETLIST "top netlist" HOLD_SPEF "top parasitics at FF" HOLD_SLICE_VIEW "slice timing view at FF" \
    HOLD_SDC "constraints" HOLD_ADDED "the patch's added cells"} {
    need $::env($variable) $what
}

# the fast corner alone, as sign-off times hold; the slices as their fast timing view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_$release.lib*]
        need [lindex $lib 0] "Liberty of $group ${vt}VT at FF"
        read_liberty $lib
    }
}
foreach macro {fakeram7_256x34 fakeram7_2048x39} {
    read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(HOLD_SLICE_VIEW)
read_verilog $::env(HOLD_NETLIST)
link_design mmu_top
# the port budgets follow the built tree's arrivals, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_operating_conditions -analysis_type on_chip_variation
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# ends of the patch: every data pin of a register or clock gate on a net that a cell of the patch drives
set added {}
set file [open $::env(HOLD_ADDED)]
foreach name [split [string trim [read $file]] "\n"] {
    dict set added $name 1
}
close $file
set ends {}
foreach name [dict keys $added] {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        say "FAIL the added cell $name is not in the netlist"
        incr faults
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $load] ref_name]
            if {[regexp {^(SDFH|DFF|ICG)} $master] && [get_property $load lib_pin_name] ni {CLK}} {
                dict set ends [get_full_name $load] 1
            }
        }
    }
}
if {![dict size $ends]} {
    say "FAIL no register or clock gate reads a net of the patch"
    incr faults
    finish
}

# every end's hold slack, smallest first; an end without a slack is a fault
set rows {}
foreach end [dict keys $ends] {
    set slack [get_property [get_pins $end] slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        say "FAIL $end has no hold slack"
        incr faults
        continue
    }
    lappend rows [list $end $slack]
}
set rows [lsort -real -index 1 $rows]
say [format "hold at FF in %s at %d ends of the patch: the smallest %.1f ps at %s, the median %.1f ps" $::env(HOLD_MODE) [llength $rows] \
    [lindex $rows 0 1] [lindex $rows 0 0] [lindex $rows [expr {[llength $rows] / 2}] 1]]
foreach row $rows {
    say [format "  %8.1f  %s" [lindex $row 1] [lindex $row 0]]
    if {[lindex $row 1] < 0} {
        incr faults
    }
}
finish
