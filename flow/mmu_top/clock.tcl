source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/mmu_top/clock_report.tcl
source flow/lib/clock_pins.tcl
source flow/lib/clock_gates.tcl
source flow/lib/survey.tcl
source flow/lib/scan.tcl

read_db $build_dir/place/place.odb
read_sdc $level_sdc
apply_layer_settings
set block [ord::get_db_block]

# table SRAMs leave the clock net while the tree is built: on a macro tree of their own they were clocked far ahead of their registers
set sram_pins [disconnect_clock_pins $level_sram_master]

# the slices are sinks with the insertion delay of their timing views, so that each gets a branch that much earlier
# than the top's registers; a view taken before the slice's own tree has the whole clock net as its pin load (about 2 pF)
# and no insertion delay, so such slices leave the net too and get a branch of their own from the root after the tree
set slice_pins {}
set slice_load [get_property [lindex [get_lib_pins */mmu_slice/clk] 0] capacitance]
if {$slice_load > $level_slice_untreed_load} {
    set slice_pins [disconnect_clock_pins mmu_slice]
}
if {[llength $slice_pins]} {
    flow_note "clock: the slice views carry no tree, so [llength $slice_pins] slices hang on the root"
}

# the gate of ctl_clk is balanced with the rest and is not copied, so that the SDC still finds one
# the clock gates stay at their registers' median point (physical plan, section Clock gates)
set tree_cells [lsearch -all -inline -not -glob $clock_cells ICG*]
flow_note "clock: [hold_clock_gates FIRM] clock gates held in place while the tree is built"
clock_tree_synthesis -buf_list $tree_cells -root_buf $level_clock_root -max_skew $level_clock_max_skew \
    -sink_clustering_size $level_clock_cluster_size -sink_clustering_max_diameter $level_clock_cluster_diameter \
    -no_gate_clones
hold_clock_gates PLACED
estimate_parasitics -placement

set root_net [[$block findBTerm clk] getNet]
foreach iterm $slice_pins {
    $iterm connect $root_net
    insert_buffer -buffer_cell $level_clock_root -load_pins [list [[$iterm getInst] getName]/clk] \
        -location [pin_centre $iterm] -buffer_name [[$iterm getInst] getName]_clock_branch
}

# each SRAM gets a twin of the ungated leaf buffer that stands nearest its clock pin, fed from the same net and placed at
# the pin: hung on a leaf 70 to 90 um away, the leaf banks were clocked up to 147 ps after the registers at SS, and the hold
# buffers that this asked at their inputs cost the walker's paths into them their setup
set leaves [ungated_leaf_nets]
foreach iterm $sram_pins {
    lassign [pin_centre $iterm] x y
    set best ""
    foreach {net places driver_x driver_y} $leaves {
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf net of the register tree for [[$iterm getInst] getName]"
    }
    set name [[$iterm getInst] getName]
    set leaf [lindex [lmap driver [$best getITerms] { expr {[$driver isOutputSignal] ? [$driver getInst] : [continue]} }] 0]
    set feed [lindex [lmap input [$leaf getITerms] { expr {[$input isInputSignal] ? [$input getNet] : [continue]} }] 0]
    set twin [odb::dbInst_create $block [$leaf getMaster] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach pin [$twin getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $feed
        } elseif {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
    $iterm connect $net
    $twin setLocation [dbu_of $x] [dbu_of $y]
    $twin setPlacementStatus PLACED
    flow_note [format "clock: %s/clk on a twin of %s, whose driver stood %.1f um away" $name [$leaf getName] $best_distance]
}
detailed_placement
estimate_parasitics -placement

# the slices' scan outputs are driven by a chain's last flip-flop, whose arc into the 20 fF of a wire up the west column
# was 80 ps longer than into a buffer at the pin
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mmu_slice"] -filter "direction == output"] {
    if {![string match scan_out* [get_property $pin lib_pin_name]]} {
        continue
    }
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    insert_buffer -buffer_cell $level_slice_pin_buffer -net [get_full_name [get_nets -of_objects $pin]] \
        -location [pin_centre $iterm] -buffer_name [string map {/ _ [ _ ] _} [get_full_name $pin]]_buffer
}
detailed_placement
estimate_parasitics -placement

# the top's own scan chains take their flip-flops leaf by leaf, before any repair sees the links
order_scan_chains_by_leaf $level_scan_first_chain $level_scan_chains
estimate_parasitics -placement

# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $level_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the tree builder leaves the slices' pins up to 20 ps off their target, the registers' mean arrival less the slice's
# own insertion delay, and an early slice costs the paths into it their setup: a clock buffer goes in front of each
# slice pin that is early by more than the tolerance
set target [slice_clock_target]
foreach inst [get_cells -filter "ref_name == mmu_slice"] {
    set name [get_full_name $inst]
    for {set step 0} {$step < $level_slice_pin_buffers} {incr step} {
        set early [expr {$target - [clock_arrival $name/clk slow]}]
        if {$early <= $level_slice_pin_tolerance} {
            break
        }
        delay_slice_clock $name ${name}_clock_delay$step
        detailed_placement
        estimate_parasitics -placement
    }
    flow_note [format "clock: %s/clk %.1f ps against a target of %.1f ps at SS" $name [clock_arrival $name/clk slow] $target]
}

report_clock_branches $build_dir/cts/clock_tree.txt
report_stage cts_tree

# electrical limits, then setup and hold; hold buffers at the SRAM inputs use the room kept in their pin channels
# the scan enable is constant in func, so its tree is repaired for slew with the case analysis lifted; sign-off reads
# the slew at every enable pin in both modes
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
read_sdc $level_sdc
set_propagated_clock [all_clocks]
strengthen_constant_nets $level_constant_net_length

# setup and hold are repaired on global routes with their fitted values, the estimate that the route stage reads next: the
# placement estimate takes each net's shortest tree, where the long nets' global routes go round the slices and the SRAM
# row, so a repair on it left the loss to global route to the next stage (15 to 106 ps over runs top 20 to 27)
estimate_on_global_routes
report_stage cts_groute
repair_on_global_routes cts $level_clock_setup_margin $level_clock_hold_margin $level_clock_repair_rounds $level_repair_options
check_placement -verbose

report_clock_branches $build_dir/cts/clock_tree.txt
report_clock_gates $build_dir/cts/clock_gates.txt
report_stage cts
write_route_survey $build_dir/cts/survey

# the route stage goes on from the last fresh global route as it stands
write_global_route_segments $build_dir/cts/cts.segments
write_db $build_dir/cts/cts.odb
