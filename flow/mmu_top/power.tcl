source flow/mmu_top/setup.tcl
source flow/lib/report.tcl

read_tree_stage $build_dir/final/final.odb
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# sheet and cut resistances of the kit as sign-off takes them, ohm a square and ohm a cut: the platform's LEF has none
set tech [ord::get_db_tech]
dict for {layer ohms} $level_sheet_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

# power of the cells at a uniform activity, the table SRAMs at the specification's 8 mW, each slice at its own run's
# the solver draws a block's whole current at one node of its pins, near its middle, as sign-off does
set_power_activity -input -activity $level_power_activity
set_power_activity -global -activity $level_power_activity
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $level_sram_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$level_sram_mw * 1e-3}]
    } elseif {$master eq "mmu_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$level_slice_mw * 1e-3}]
    }
}
report_power -scene typical > $build_dir/power/power.rpt

# feed points: crossings of an M9 and an M8 strap of the same net on the planned 43.2 um grid, as a bump array
proc strap_centres {net layer_name} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                continue
            }
            set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            lappend centres $box
        }
    }
    return $centres
}

proc every_nth {values step} {
    set kept {}
    for {set index 0} {$index < [llength $values]} {incr index $step} {
        lappend kept [lindex $values $index]
    }
    return $kept
}

proc feed_points {net volts path} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set columns [lsort -integer -unique [lmap box [strap_centres $net M9] { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]]
    set rows [lsort -integer -unique [lmap box [strap_centres $net M8] { expr {([lindex $box 1] + [lindex $box 3]) / 2} }]]
    set file [open $path w]
    set count 0
    set step [expr {max(1, round($::level_feed_pitch / $::level_mesh_pitch))}]
    foreach x [every_nth $columns $step] {
        foreach y [every_nth $rows $step] {
            puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {double($x) / $units}] [expr {double($y) / $units}] $::level_feed_size $volts]
            incr count
        }
    }
    close $file
    flow_note [format "power: %s fed at %d points, %d M9 and %d M8 straps" [$net getName] $count [llength $columns] [llength $rows]]
    return $count
}

# static drop of each supply net at the typical corner, against the top's share of the limit
set file [open $build_dir/power/ir.txt w]
foreach {name volts} [list VDD $level_supply_volts VSS 0.0] {
    set net [$block findNet $name]
    feed_points $net $volts $build_dir/power/$name.sources
    analyze_power_grid -net $name -corner typical -vsrc $build_dir/power/$name.sources \
        -voltage_file $build_dir/power/$name.voltage.csv -error_file $build_dir/power/$name.errors
    set worst 0.0
    set csv [open $build_dir/power/$name.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} {
            continue
        }
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $csv
    set percent [expr {100.0 * $worst / $level_supply_volts}]
    puts $file [format "%-4s worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" $name [expr {1000 * $worst}] $percent $level_supply_volts $level_ir_limit]
    flow_note [format "power: %s worst static drop %.2f mV, %.2f%% (limit %.1f%%)" $name [expr {1000 * $worst}] $percent $level_ir_limit]
}
close $file
