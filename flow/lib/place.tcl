source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/clock_gates.tcl

read_db $build_dir/floorplan/floorplan.odb
read_sdc $level_sdc
apply_layer_settings
check_macros {R0 MY}
apply_tree_model

# register groups that the level keeps to a region of the die; other cells may stand there too
if {[llength [info procs level_placement_regions]]} {
    set block [ord::get_db_block]
    foreach {name box patterns} [level_placement_regions] {
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * [$block getDbUnitsPerMicron])} }]
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        if {$members == 0} {
            error "no instance matches $patterns for the region $name"
        }
        flow_note [format "place: %d cells of %s kept to %.1f %.1f %.1f %.1f um" $members [join $patterns] {*}$box]
    }
}

# global placement, then the scan chains by location
global_placement -timing_driven -routability_driven -density $level_place_density
if {[llength [info procs level_after_global_placement]]} {
    level_after_global_placement
}
report_clock_gates $build_dir/place/clock_gates_global.txt
place_clock_gates
stitch_scan_chains $level_scan_first_chain $level_scan_chains [expr {[info exists level_scan_bands] ? $level_scan_bands : "columns"}]
estimate_parasitics -placement
report_stage place_global

if {![info exists level_repair_options]} {
    set level_repair_options {}
}

# port buffers, electrical repair, then setup
# scan_en and test_mode are constant in func, so only a fanout limit gets them a buffer tree for shift
buffer_ports -inputs -outputs
set_max_fanout $level_max_fanout [current_design]
repair_design -case_ports
repair_timing -setup -setup_margin $level_place_setup_margin {*}$level_repair_options
report_stage place_repair
detailed_placement

# legalizing moves the repair's new buffers off the macros and halos, so the repair is run again on legal places
estimate_parasitics -placement
repair_timing -setup -setup_margin $level_place_setup_margin {*}$level_repair_options
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_stage place
report_clock_gates $build_dir/place/clock_gates.txt
write_db $build_dir/place/place.odb
write_def $build_dir/place/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/place/place.v
