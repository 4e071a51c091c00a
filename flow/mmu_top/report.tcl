source flow/mmu_top/setup.tcl
source flow/lib/report.tcl

set stage $::env(FLOW_REPORT_STAGE)
set out_dir $build_dir/report
read_db $build_dir/$stage/$stage.odb
read_sdc $level_sdc
apply_layer_settings
if {$stage eq "groute"} {
    estimate_global_routes
} else {
    estimate_parasitics -placement
}

# utilization of the top as the plan defines it: its own cells and SRAMs over the core less the slices
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set figures [area_figures]
set sram_area 0.0
set slice_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $level_sram_master} {
        set sram_area [expr {$sram_area + [inst_area $inst] / ($units * $units)}]
    } elseif {[$master getName] eq "mmu_slice"} {
        set slice_area [expr {$slice_area + [inst_area $inst] / ($units * $units)}]
    }
}
set utilization [expr {([dict get $figures cell_area] + $sram_area) / ([dict get $figures core_area] - $slice_area)}]

set file [open $out_dir/$stage.top.txt w]
puts $file [format "die            %.2f x %.2f um" [dict get $figures die_width] [dict get $figures die_height]]
puts $file [format "own cells      %d (planned 12,000)" [dict get $figures cells]]
puts $file [format "cell area      %.1f um2" [dict get $figures cell_area]]
puts $file [format "sram area      %.1f um2" $sram_area]
puts $file [format "slice area     %.1f um2" $slice_area]
puts $file [format "utilization    %.1f%% of the core less the slices" [expr {100 * $utilization}]]
puts $file [format "setup          WNS %.1f ps, TNS %.0f ps (slow)" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
puts $file [format "hold           WNS %.1f ps, TNS %.0f ps (fast)" [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]

# global route: the final table of the router's log and the count of overfull gcells
if {$stage eq "groute"} {
    set log [open $build_dir/groute/groute.log]
    set text [read $log]
    close $log
    set table [regexp -inline {Final congestion report:.*?\nTotal[^\n]*\n} $text]
    puts $file "\nglobal route\n[string trimright [lindex $table 0]]"
    # the router writes no congestion report when nothing overflows, so an older one is left out
    set markers 0
    set path $build_dir/groute/congestion.rpt
    if {[file exists $path] && [file mtime $path] >= [file mtime $build_dir/groute/inputs.stamp]} {
        set report [open $path]
        set markers [regexp -all {violation type} [read $report]]
        close $report
    }
    puts $file "overfull gcell edges in the congestion report: $markers"
}

# the latest paths, one for each endpoint, for the RTL owners
puts $file "\nlatest paths at the slow corner: slack, data arrival, start, end"
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    puts $file [format "%8.1f %8.1f  %s -> %s" [get_property $path_end slack] [get_property $path_end arrival] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $file
flow_note [format "top %s: %d own cells, utilization %.1f%% of the core less the slices" $stage [dict get $figures cells] [expr {100 * $utilization}]]
