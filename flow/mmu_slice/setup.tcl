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

# clock tree: limits at the slow corner, and the margins of the repair that follows it
# the way SRAMs ask 50 ps of hold at every input, and the hold margin is kept on top of that
set level_clock clk
set level_clock_max_skew 30
set level_clock_max_slew 50
set level_clock_setup_margin 30
set level_clock_hold_margin 5

# global route: the platform's capacity cut on every signal layer
set level_layer_adjustment 0.25

# fill: the kit's plain fillers, no decap
set level_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# abstract and timing views for the top, from the routed slice
set level_view_source final/final.odb

set level_sdc constraints/mmu_slice.func.sdc

source flow/lib/setup.tcl
