source flow/$::env(FLOW_LEVEL)/setup.tcl

# one corner is loaded in this session, so the view carries that corner's delays alone
set corner $::env(FLOW_CORNERS)
read_db $build_dir/$level_view_source
read_sdc $build_dir/views/$level.views.sdc
apply_layer_settings
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $build_dir/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
