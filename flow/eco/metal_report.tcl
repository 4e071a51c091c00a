# the metal-only change's ends, clock arrivals and wires on the routed and extracted layout, as its plan tabulates them
source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/eco/common.tcl

read_tree_stage $build_dir/final/final.odb
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/final/final.spef
}
read_constraints_on_wires
set block [ord::get_db_block]
set out [open $build_dir/final/change_timing.txt w]
proc line {text} {
    puts $::out $text
    puts "flow: change: $text"
}

set taken [read_list $build_dir/patch/taken_cells.txt]
set touched [read_list $build_dir/patch/touched_nets.txt]

# wires of every net whose pins changed, with their pins
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
    line [format "net %s: %.1f um, %d pins" [string map {\\[ [ \\] ]} $name] $length [llength [$net getITerms]]]
}

# clock arrival at the taken flip-flops, late at SS and early at FF
foreach entry $taken {
    lassign $entry name function role master
    if {$role ne "flop"} {
        continue
    }
    set pin [get_pins $name/CLK]
    line [format "clock %s (%s): %s, arrival %.1f ps at SS, %.1f ps at FF" $name $function \
        [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# ends: the data pins that nets of the change drive, and the ports behind the taken flip-flops' output buffers
set ends {}
foreach entry $taken {
    lassign $entry name function role master
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set output [expr {$role eq "flop" ? "QN" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && [sequential_master [[$sink getMaster] getName]]} {
            lappend ends [get_pins [$sink getName]/[[$iterm getMTerm] getName]]
        } elseif {[$iterm isInputSignal] && [string match BUF* [[$sink getMaster] getName]]} {
            foreach bterm [[[$sink findITerm Y] getNet] getBTerms] {
                lappend ends [get_ports [$bterm getName]]
            }
        }
    }
}
foreach end $ends {
    set setup [lindex [find_timing_paths -to $end -path_delay max -scene slow] 0]
    set hold [lindex [find_timing_paths -to $end -path_delay min -scene fast] 0]
    line [format "end %s: setup %.1f ps at SS from %s, hold %.1f ps at FF from %s" [get_full_name $end] \
        [get_property $setup slack] [get_full_name [get_property $setup startpoint]] \
        [get_property $hold slack] [get_full_name [get_property $hold startpoint]]]
    report_checks -to $end -path_delay max -scene slow -format full_clock_expanded -digits 1 >> $build_dir/final/change_paths.rpt
    report_checks -to $end -path_delay min -scene fast -format full_clock_expanded -digits 1 >> $build_dir/final/change_paths.rpt
}
close $out
