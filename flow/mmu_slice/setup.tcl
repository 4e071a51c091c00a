set level mmu_slice
set level_macros {fakeram7_256x34}
set level_blocks {}

# wire values fitted against extraction of the routed slice (make correlate-slice), kohm/um and fF/um: placement and the
# tree take the fit on the detailed route's lengths (run L15); the global route takes the fit on its own lengths of the
# nets that its stages estimate on their routes, against the open extractor's parasitics that sign-off reads (run L31)
set level_layer_rc {
    M2 {0.0297 0.2008}
    M3 {0.0313 0.1664}
    M4 {0.0181 0.2040}
    M5 {0.0190 0.1403}
    M6 {0.0119 0.1750}
}
set level_groute_layer_rc {
    M2 {0.0171 0.2127}
    M3 {0.0209 0.0682}
    M4 {0.0150 0.2002}
    M5 {0.0153 0.0924}
    M6 {0.0115 0.2004}
}

# routing: the slice keeps M7 and above for the top
set level_signal_layers {M2 M3 M4 M5 M6}
set level_min_layer M2
set level_max_layer M6

# floorplan
set level_utilization 0.52
set level_core_height 62.64
set level_core_space 0.54
set level_sram_master fakeram7_256x34
set level_macro_halo 2.0
set level_sram_strap_step 2
set level_scan_first_chain 0
set level_scan_chains 4
set level_scan_bands rows
set level_scan_exclude {}

# spare groups (flow/lib/spares.tcl): a base grid over the core, and denser grids over the control, admission,
# pending-miss table and fill logic east of the way SRAMs and over the outstanding counters north of them
# a box is its west, south, east and north edges, each a side of a queried reference (the die, the core, the macros,
# the blocks or one instance) with an offset east or north in um; the offsets keep release 1.7's boxes, which were
# drawn in round figures on release 1.5's layouts
set level_spare_grids {
    base {{core west} {core south} {core east 0.002} {core north}} {16 13}
    control {{macros east halo 0.272} {core south} {core east 0.002} {macros north halo 0.024}} {12 10}
    pending {{u_lookup.g_way[1].u_sram.u_ram west 2.062} {macros north halo 0.024} {macros east halo 20.272} {core north}} {12 9}
}
set level_spare_reach 6.0

# placement
set level_place_density 0.62
set level_place_setup_margin 7
# the tree to come, as placement models it (physical plan of the slice, section Clock): each gate's clock is advanced
# by its planned branch, the gate's own 30 ps at SS and 25 ps for each tree level that its registers need (none up to 16
# registers, one up to 80, two above), and the setup uncertainty adds the planned skew
set level_generated_clock_gates {}
set level_plan_gate_advance {16 30 80 55 100000 80}
set level_max_fanout 24

# clock tree: limits at the slow corner, the layers of its wires, and the margins of the repair that follows it
# the tree is priced with M5's values, so its wires, leaves too, are routed on M4 and M5
# the way SRAMs ask 50 ps of hold at every input
set level_clock clk
set level_clock_max_skew 30
set level_plan_setup_uncertainty [expr {30 + $level_clock_max_skew}]
set level_clock_max_slew 40
set level_clock_layers M4-M5
# the tree's last repair is on the global routes that the next stage takes over, so it loses nothing to them
set level_clock_setup_margin 0
# hold just under 0, so that the repair pads only the ends that miss: the final stage's repair on extracted wires mends
# what the tree's ends lose to routing (4 ps at the worst end on L38, 9 buffers on run L41), where the former margin of
# 5 ps padded every end within it (run L39: 1,414 more hold buffers than run L41)
set level_clock_hold_margin -0.1
set level_clock_repair_rounds 3

# global route: the platform's capacity cut on every signal layer, and the setup repair on its routes
set level_layer_adjustment 0.25
set level_groute_setup_margin 0

# repair on extracted wires after detailed route
set level_route_setup_margin 0
# sign-off read as much hold as the final stage (10.2 ps against 10.2 on L38), so the last repair's margin is just under
# 0 too; at 10 ps it put 739 hold buffers on L38
set level_route_hold_margin -0.1
# a build that checks how the flow settles raises every setup margin by this step (ps)
if {[info exists ::env(FLOW_MARGIN_STEP)]} {
    foreach name {level_place_setup_margin level_clock_setup_margin level_groute_setup_margin level_route_setup_margin} {
        set $name [expr {[set $name] + $::env(FLOW_MARGIN_STEP)}]
    }
}

# fill: the kit's plain fillers, no decap
set level_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# the routed netlist that global route estimated, and the final one, each with its extraction
set level_fit_netlists {route {final/route.odb final/route.spef} final {final/final.odb final/final.spef}}

# abstract and timing views for the top, from the routed slice
set level_view_source final/final.odb

set level_sdc constraints/mmu_slice.func.sdc

source flow/lib/setup.tcl
