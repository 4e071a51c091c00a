source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/lib/clock_gates.tcl
source flow/mmu_top/clock_report.tcl
source flow/lib/rc_fit.tcl
source flow/eco/common.tcl

read_tree_stage $build_dir/route/route.odb
set block [ord::get_db_block]

# the kit's technology LEF holds no antenna rules, so this check can find nothing on ASAP7
set antennas [check_antennas -report_file $build_dir/final/antenna.rpt]
flow_note "eco: $antennas antenna violations"

# every row filled again, supplies of the new cells joined; a metal-only change keeps the start's fill and cells
if {![info exists ::env(ECO_METAL_CHANGE)]} {
    filler_placement $level_fill_cells
    global_connect
}
check_placement -verbose
check_supplies

write_db $build_dir/final/final.odb
write_def $build_dir/final/final.def
write_verilog -remove_cells $level_physical_cells $build_dir/final/final.v

extract_wires $build_dir/final/final.spef
report_clock_gates $build_dir/final/clock_gates.txt
report_stage final
write_endpoint_slacks $build_dir/final/extracted_slack.txt

# clock arrival at the start's registers against the start's own: the new sinks on the start's leaves move it
write_clock_arrivals $build_dir/final/clock_arrivals.txt
set before {}
foreach line [read_list $build_dir/patch/start_clock_arrivals.txt] {
    dict set before [lindex $line 0] [lrange $line 1 2]
}
set shifts {}
foreach line [read_list $build_dir/final/clock_arrivals.txt] {
    lassign $line pin late early
    if {[dict exists $before $pin]} {
        lassign [dict get $before $pin] start_late start_early
        lappend shifts [list $pin [expr {$late - $start_late}] [expr {$early - $start_early}]]
    }
}
set moved [lmap shift $shifts { expr {abs([lindex $shift 1]) > 1.0 || abs([lindex $shift 2]) > 1.0 ? $shift : [continue]} }]
set largest {none 0 0}
foreach shift $shifts {
    if {max(abs([lindex $shift 1]), abs([lindex $shift 2])) > max(abs([lindex $largest 1]), abs([lindex $largest 2]))} {
        set largest $shift
    }
}
write_list $build_dir/final/clock_shifts.txt [lmap shift $moved { format "%s %.2f %.2f" {*}$shift }]
flow_note [format "eco: clock arrival of %d start pins moved by more than 1 ps; the largest move is %.2f ps at SS and %.2f ps at FF, at %s" \
    [llength $moved] [lindex $largest 1] [lindex $largest 2] [lindex $largest 0]]

# the patch's cells against the start's, fill aside
set start {}
foreach name [read_list $build_dir/patch/start_cells.txt] {
    dict set start $name 1
}
set now {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $level_fill_cells} {
        continue
    }
    dict set now $name 1
    if {![dict exists $start $name]} {
        lappend added $name
    }
}
set removed [lmap name [dict keys $start] { expr {[dict exists $now $name] ? [continue] : $name} }]
write_list $build_dir/final/added_cells.txt [lsort $added]
write_list $build_dir/final/removed_cells.txt [lsort $removed]
flow_note "eco: [llength $added] cells added and [llength $removed] removed against the start, fill aside"
