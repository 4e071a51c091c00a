set level mmu_slice
set level_macros {fakeram7_256x34}
set level_blocks {}

# routing: the slice keeps M7 and above for the top
set level_signal_layers {M2 M3 M4 M5 M6}
set level_min_layer M2
set level_max_layer M6

# floorplan
set level_utilization 0.52
set level_core_height 70.2
set level_core_space 0.54
set level_sram_master fakeram7_256x34
set level_macro_halo 2.0
set level_scan_first_chain 0
set level_scan_chains 4
set level_scan_exclude {}

# placement
set level_place_density 0.62
set level_place_setup_margin 50
set level_max_fanout 24

# global route: the platform's capacity cut on every signal layer
set level_layer_adjustment 0.25

# abstract for the top, from the placed slice until the routed one exists
set level_view_source place/place.odb

set level_sdc constraints/mmu_slice.func.sdc

source flow/lib/setup.tcl
