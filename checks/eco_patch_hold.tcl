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

# ends of the patch: every data pin of a register or clock gate, and every output port, on a net that a cell of the
# patch drives, directly or through buffers and inverters outside the patch; a metal-only change's patch is the spare
# cells that it took (HOLD_TAKEN, 'name function role master' a line)
set added {}
set file [open $::env(HOLD_ADDED)]
foreach name [split [string trim [read $file]] "\n"] {
    dict set added $name 1
}
close $file
if {[info exists ::env(HOLD_TAKEN)] && $::env(HOLD_TAKEN) ne ""} {
    need $::env(HOLD_TAKEN) "the patch's taken cells"
    set file [open $::env(HOLD_TAKEN)]
    foreach line [split [string trim [read $file]] "\n"] {
        if {[llength $line]} {
            dict set added [lindex $line 0] 1
        }
    }
    close $file
}
set ends {}
set port_ends {}
set nets {}
foreach name [dict keys $added] {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        say "FAIL the added cell $name is not in the netlist"
        incr faults
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend nets $net
        }
    }
}
set followed {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $followed [get_full_name $net]]} {
        continue
    }
    dict set followed [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        dict set port_ends [get_full_name $port] 1
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        set master [get_property $load_cell ref_name]
        if {[regexp {^(SDFH|DFF|ICG)} $master] && [get_property $load lib_pin_name] ni {CLK}} {
            dict set ends [get_full_name $load] 1
        } elseif {[regexp {^(BUF|INV|HB)} $master] && ![dict exists $added [get_full_name $load_cell]]} {
            foreach out [get_pins -quiet -of_objects $load_cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $out]
                if {$next ne ""} {
                    lappend nets $next
                }
            }
        }
    }
}
if {![dict size $ends] && ![dict size $port_ends]} {
    say "FAIL no register, clock gate or output port reads a net of the patch"
    incr faults
    finish
}

# every end's hold slack, smallest first; an end without a slack is a fault
set rows {}
foreach {kind names} [list pin [dict keys $ends] port [dict keys $port_ends]] {
    foreach end $names {
        if {$kind eq "pin"} {
            set slack [get_property [get_pins $end] slack_min]
        } else {
            set slack [get_property [get_ports $end] slack_min]
            set end "port $end"
        }
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            say "FAIL $end has no hold slack"
            incr faults
            continue
        }
        lappend rows [list $end $slack]
    }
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
