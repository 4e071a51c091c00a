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
set level_utilization 0.522
set level_core_space 1.08
set level_sram_master fakeram7_2048x39
set level_slice_channel 2.5

# columns west to east beside the slices (um), and the place of the SRAM row
set level_buffer_row 4.5
set level_west_column 10.9
set level_sram_channel 6.0
set level_back_gap 0.54
set level_east_column 3.0
set level_row_place middle
# slices whose master channels cross the SRAM row on M6, straight to their east pins
set level_row_crossing {1 2}
# wires a um that a crossing port's pins take on the east edge, about what 670 wires need of M6 over the row
set level_row_crossing_density 11.8

# the handshake gates between a crossing port's ready pin and its slice's ready pin go to the west column at the
# slice pin's height: placed among their register slice's flip-flops in a strip, they doubled the path across the row
proc level_after_global_placement {} {
    set block [ord::get_db_block]
    set slice_right ""
    set row_left ""
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq "mmu_slice"} {
            set slice_right [expr {$slice_right eq "" ? [$box xMax] : max($slice_right, [$box xMax])}]
        } elseif {[[$inst getMaster] getName] eq $::level_sram_master} {
            set row_left [expr {$row_left eq "" ? [$box xMin] : min($row_left, [$box xMin])}]
        }
    }
    set x [expr {($slice_right + $row_left) / 2}]
    foreach index $::level_row_crossing {
        set slice u_slice$index
        set moved 0
        foreach pin [get_pins $slice/m_axi_*ready] {
            set name [get_property $pin lib_pin_name]
            set port [get_ports m${index}_[string range $name 2 end]]
            if {[get_property $pin direction] eq "input"} {
                set cone [get_fanin -to $pin -flat -only_cells]
                set reach [get_fanout -from $port -flat -only_cells]
            } else {
                set cone [get_fanout -from $pin -flat -only_cells]
                set reach [get_fanin -to $port -flat -only_cells]
            }
            set reached [lmap cell $reach { get_full_name $cell }]
            set box [[[$block findInst $slice] findITerm $name] getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach cell $cone {
                set cell_name [get_full_name $cell]
                if {$cell_name eq "" || $cell_name ni $reached
                    || [regexp {^(mmu_slice|SDF|DFF|ICG|DHL|DLL)} [get_property $cell ref_name]]} {
                    continue
                }
                set inst [sta::sta_to_db_inst $cell]
                $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
                incr moved
            }
        }
        flow_note "place: $moved handshake cells of m${index}_axi moved beside $slice"
    }
}
# one M6 strap pair in this many crosses the SRAM row, which keeps M6 as free for a margin west and east of it (um)
set level_row_strap_step 4
set level_row_strap_margin {1.0 5.4}
# one M6 strap pair in this many crosses the west column beside the row, 0 for no such rule: with only the row's pairs
# across it, the column's cells dropped 2.6% of the supply, and with every pair the channels' wires into the row lost
# their way to M6
set level_column_strap_step 2

# the synchronizers and the divider phase registers stay off the chains
set level_scan_exclude {u_core_reset_sync.* u_control_reset_sync.* phase_early* phase_late*}
set level_scan_first_chain 16
set level_scan_chains 4

# spare groups (flow/lib/spares.tcl): a base grid over the die, whose points over the slices and the SRAM row take no
# group, and denser grids over the control port, status and shootdown logic north-west of the SRAM row, over the walker
# in the west column and along the SRAM row's south edge
# edges are written as in the slice's setup; the control and walker boxes meet 1.16 um below the channel between slices
# 0 and 1
set level_spare_grids {
    base {{die west} {die south} {die east 0.004} {die north}} {48 40}
    control {{blocks east 0.098} {u_slice1 north -1.16} {u_directory.u_ram east halo 3.438} {die north}} {12 12}
    walker {{blocks east 0.098} {macros south halo 0.12} {macros west 0.848} {u_slice1 north -1.16}} {12 15}
    south {{blocks east 0.098} {macros south halo -17.88} {die east 0.004} {macros south halo 0.12}} {16 18}
}
set level_spare_reach 6.0

# placement
set level_place_density 0.60
# the read-data registers of the second port whose channel crosses the SRAM row stay south of the row, in the middle
# half of its width, clear of the west column and of the next port's pins: left free, the placer spread u_east2.u_r
# round the row (302 um), with 206.7 ps of tree below its gate (release 1.2). The first crossing port's registers
# already stand north of the row within 110 um.
proc level_placement_regions {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::level_sram_master} {
            set box [$inst getBBox]
            lappend xs [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]
            lappend ys [expr {double([$box yMin]) / $units}]
        }
    }
    set row_x0 [tcl::mathfunc::min {*}$xs]
    set row_x1 [tcl::mathfunc::max {*}$xs]
    set row_y0 [tcl::mathfunc::min {*}$ys]
    set core_y0 [expr {double([[$block getCoreArea] yMin]) / $units}]
    set index [lindex $::level_row_crossing end]
    set box [list [expr {(3 * $row_x0 + $row_x1) / 4}] $core_y0 [expr {($row_x0 + 3 * $row_x1) / 4}] $row_y0]
    return [list east${index}_read $box [list u_east${index}.u_r.*]]
}

# every repair keeps the port buffers, which a setup repair took off three ports that sign-off then found unbuffered
set level_repair_options {-skip_buffer_removal}
# placement: its repair ends at +35 to +41 ps whatever its margin, and the loss to the tree's first global route spread
# from 53 to 146 ps over the builds with the estimates on the extraction rules, since the tree draws a few paths' clocks
# late or early; at 143 ps, set from the losses at 70 (95.3 to 145.6 ps, runs top 76 to 78), the build missed setup by
# 38.2 ps (run top 82), so the margin stays at 70 (run record "Top 75 to 83: the top's global-route estimate against
# extraction")
set level_place_setup_margin 70
# the tree to come, as placement models it (physical plan of the top, section Clock gates): each gate's clock is advanced by
# its planned branch, the gate's own 25 ps at SS and 30 ps for each tree level that its registers need in clusters of 24
# within 40 um as the plan drew them (none up to 16 registers, one up to 64, three above), and the setup uncertainty adds
# the planned skew
set level_generated_clock_gates {u_ctl_clock_gate.*}
# the tree builder neither moves nor sizes a gate that it must keep in place, so the plan sizes each gate by its registers
set level_gate_cells {16 {} 64 ICGx4_ASAP7_75t_L 100000 ICGx8DC_ASAP7_75t_L}
set level_plan_gate_advance {16 25 64 55 100000 115}
set level_max_fanout 24

# global route: the platform's capacity cut on every signal layer but M6, which carries the channels' long straight
# wires across the SRAM row and the strips, with no pins but at the die's edges, so the detailed router needs less of it
set level_layer_adjustment 0.25
set level_layer_adjustments {M6 0.05}

# clock tree: skew within the sign-off bound on port registers (30 ps), margins for the stages that follow it
set level_clock_root BUFx12f_ASAP7_75t_L
set level_clock_max_skew 25
set level_plan_setup_uncertainty [expr {30 + $level_clock_max_skew}]
set level_clock_cluster_size 24
# clusters may span 60 um (40 up to release 1.3): the branch below u_east2.u_w's gate, whose 291 registers span 186 um,
# depends on how the tree splits that span; at 40 um three builds of release 1.4's flow gave it 98.2 to 152.6 ps
# (runs top 62 to 64), against the plan's 140, and at 60 um six builds 99.6 to 150.9 ps, one over 140 (top 66 to 72)
set level_clock_cluster_diameter 60
# the tree is priced with M5's values and routed on M4 and M5 as in the slice
set level_clock_layers M4-M5
# the tree's last repair is on the global routes that the route stage takes over, so it loses nothing to them
set level_clock_setup_margin 0
# hold: just under 0 at the tree and the route stage, whose losses the next repair mends at the ends that miss; margins
# of 15 and 10 ps padded every end within them, and the top held 7,841 hold buffers, of which the ends without them
# needed a fraction (run record "Hold buffers and repeaters of both levels", section What the account of release 1.3
# shows)
set level_clock_hold_margin -0.1
set level_clock_repair_rounds 3
set level_slice_untreed_load 100
set level_constant_net_length 80
# slices' clock pins: how early they may be, and the buffers that may go in front of each
set level_slice_pin_tolerance 6
set level_slice_pin_buffers 3
set level_slice_pin_buffer BUFx4f_ASAP7_75t_L

# route: repair on global routes; the ECO gained on it in each of runs top 66 and 68 to 72 (8.1 to 29.1 ps), so 0
set level_route_setup_margin 0
set level_route_hold_margin -0.1
set level_eco_setup_margin 0
# just under 0, so that the ECO mends only the ends that miss hold: at 0 and over the repair also pads every end that
# meets hold narrowly, which put 800 to 1,900 buffers on routed layouts whose route stage had met its own hold margin
set level_eco_hold_margin -0.1
# a build that checks how the flow settles raises every setup margin by this step (ps)
if {[info exists ::env(FLOW_MARGIN_STEP)]} {
    foreach name {level_place_setup_margin level_clock_setup_margin level_route_setup_margin level_eco_setup_margin} {
        set $name [expr {[set $name] + $::env(FLOW_MARGIN_STEP)}]
    }
}

# final: the kit's plain fillers in each threshold voltage, since a gap takes the implant of the cells beside it
set level_fill_cells {}
foreach vt {R L SL} {
    lappend level_fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set level_physical_cells [concat TAPCELL_ASAP7_75t_R $level_fill_cells]

# static IR drop: the top's share of the limit, fed at M9 on a grid of 43.2 um
# each slice draws the power of its own sign-off run's workload (37.3 mW)
set level_supply_volts 0.7
set level_ir_limit 2.0
set level_power_activity 0.1
set level_sram_mw 8.0
set level_slice_mw 37.3
set level_feed_size 1.6
set level_feed_pitch 43.2
set level_mesh_pitch 10.8
set level_sheet_ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

# wire values fitted against extraction of the routed top (make rc-fit-top), kohm/um and fF/um: placement and the tree
# take the fit on the detailed route's lengths (run top 13); the global route takes the fit on its own lengths of the
# nets that its stages estimate on their routes, against the open extractor's parasitics that sign-off reads (run top 36)
set level_layer_rc {
    M2 {0.0297 0.1831}
    M3 {0.0313 0.2071}
    M4 {0.0180 0.1973}
    M5 {0.0190 0.1875}
    M6 {0.0119 0.1889}
    M7 {0.0125 0.1821}
}
set level_groute_layer_rc {
    M2 {0.0235 0.1790}
    M3 {0.0250 0.1742}
    M4 {0.0224 0.1814}
    M5 {0.0180 0.1596}
    M6 {0.0156 0.1851}
    M7 {0.0171 0.1565}
}

# estimates on global routes follow the extraction rules: on release 1.4's routed netlist they put 96.7% of the 2,000
# latest endpoints within 30 ps of extraction, against 94.8% with the values above (run record "Top 75 to 83: the top's
# global-route estimate against extraction")
set level_estimate_rules 1

# the routed netlist that global route estimated, and the final one, each with its extraction
set level_fit_netlists {route {route/route.odb eco/route.spef} final {final/final.odb final/final.spef}}

# hand-off views, from the routed top
set level_view_source final/final.odb

set level_sdc constraints/mmu_top.func.sdc

source flow/lib/setup.tcl

# the core is exactly as tall as the slice column
set slice_master [[ord::get_db] findMaster mmu_slice]
set level_core_height [expr {4.0 * [$slice_master getHeight] / [[ord::get_db_tech] getDbUnitsPerMicron] + 3 * $level_slice_channel}]

# stages after the tree: its database, the constraints on the tree's arrivals with propagated clocks, and the wire settings
proc read_tree_stage {database} {
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::level_sdc
    set_propagated_clock [all_clocks]
    apply_layer_settings
}
