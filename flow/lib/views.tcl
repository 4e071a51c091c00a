source flow/$::env(FLOW_LEVEL)/setup.tcl

# one corner is loaded in this session, so the view carries that corner's delays alone
set corner $::env(FLOW_CORNERS)
read_db $build_dir/$level_view_source
apply_layer_settings

# the source has its clock tree, so port budgets count from the tree's arrivals on propagated clocks
set ::clock_tree_built 1
read_sdc $build_dir/views/$level.views.sdc
set_propagated_clock [all_clocks]

# routed wires are extracted with the platform's rules, placed ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_wires $build_dir/views/${level}_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $build_dir/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
    write_sdc $build_dir/views/$level.sdc
}
