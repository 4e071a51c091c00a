set level mmu_top
set level_macros {fakeram7_2048x39}

# the four slices are one hardened block, read as its abstract and timing views
set slice_views build/flow/mmu_slice/views
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
    set slice_views $::env(FLOW_SLICE_VIEWS)
}
set level_blocks [list mmu_slice [dict create lef $slice_views/mmu_slice.lef \
    slow $slice_views/mmu_slice_slow.lib fast $slice_views/mmu_slice_fast.lib typical $slice_views/mmu_slice_typical.lib]]

# routing: signals up to M7, M8 and M9 carry the supply mesh only
set level_signal_layers {M2 M3 M4 M5 M6 M7}
set level_min_layer M2
set level_max_layer M7

# floorplan
set level_utilization 0.52
set level_core_space 1.08
set level_sram_master fakeram7_2048x39
set level_slice_channel 11.5

# the synchronizers and the divider phase registers stay off the chains
set level_scan_exclude {u_core_reset_sync.* u_control_reset_sync.* phase_early* phase_late*}
set level_scan_first_chain 16
set level_scan_chains 4

# placement
set level_place_density 0.60
set level_place_setup_margin 0
set level_max_fanout 24

# global route: the platform's capacity cut on every signal layer
set level_layer_adjustment 0.25

set level_sdc constraints/mmu_top.func.sdc

source flow/lib/setup.tcl

# the core is exactly as tall as the slice column
set slice_master [[ord::get_db] findMaster mmu_slice]
set level_core_height [expr {4.0 * [$slice_master getHeight] / [[ord::get_db_tech] getDbUnitsPerMicron] + 3 * $level_slice_channel}]
