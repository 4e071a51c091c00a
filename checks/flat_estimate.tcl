source flow/$::env(FLOW_LEVEL)/setup.tcl

# the placed level's wires as the flow estimates them, one SPEF for each corner, until extracted ones exist
read_db $build_dir/place/place.odb
read_sdc $level_sdc
apply_layer_settings
estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
