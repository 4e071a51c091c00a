# core from the synthesized area at the starting utilization, with the height that the pins and the way SRAMs need
set core_area [expr {($cell_area + $macro_area) / $level_utilization}]
set core_height [expr {round($level_core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $level_core_space}]
set die_height [expr {$core_height + 2 * $level_core_space}]
flow_note [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $level_core_space $level_core_space [expr {$die_width - $level_core_space}] [expr {$die_height - $level_core_space}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_layer_settings

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]

# way SRAMs: side by side in the middle of the width, against the south edge
# the outer ways face the open logic on either side and the inner two face one channel between them (FN puts the pins east),
# so that no channel's traffic has to cross an outer SRAM on M6
set ways [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $level_sram_master ? [$inst getName] : [continue]} }]]
if {[llength $ways] != 4} {
    error "expected four $level_sram_master instances, found [llength $ways]"
}
set sram [[ord::get_db] findMaster $level_sram_master]
set sram_width [expr {double([$sram getWidth]) / $units}]
set sram_height [expr {double([$sram getHeight]) / $units}]
set channel 15.0
set back_gap 2.0
set group_width [expr {4 * $sram_width + $channel + 2 * $back_gap}]
set x [expr {$core_x0 + round(($core_x1 - $core_x0 - $group_width) / 2 / 0.054) * 0.054}]
set positions [list $x [expr {$x + $sram_width + $back_gap}] \
    [expr {$x + 2 * $sram_width + $back_gap + $channel}] [expr {$x + 3 * $sram_width + 2 * $back_gap + $channel}]]
foreach way $ways position $positions orientation {R0 MY R0 MY} {
    place_macro -macro_name $way -location [list $position $core_y0] -orientation $orientation
    [$block findInst $way] setPlacementStatus FIRM
}

# keep-outs: rows stop short of every SRAM, and the three pin channels stay half empty for the hold buffers into the SRAM inputs
# each partial blockage ends a micron inside the rows so that it covers none of their end caps
set inset [expr {$level_macro_halo + 1.0}]
set outer_strip 8.0
set group_right [expr {$x + $group_width}]
set pin_channels [list [list [expr {$x - $outer_strip}] [expr {$x - $inset}]] \
    [list [expr {$x + 2 * $sram_width + $back_gap + $inset}] [expr {$x + 2 * $sram_width + $back_gap + $channel - $inset}]] \
    [list [expr {$group_right + $inset}] [expr {$group_right + $outer_strip}]]]
foreach span $pin_channels {
    lassign $span left right
    set blockage [odb::dbBlockage_create $block [expr {round($left * $units)}] [expr {round($core_y0 * $units)}] \
        [expr {round($right * $units)}] [expr {round(($core_y0 + $sram_height) * $units)}]]
    $blockage setMaxDensity 50
}
set level_sram_column [list $x $core_y0 $group_right [expr {$core_y0 + $sram_height + $level_macro_halo}]]

# pins: each edge carries its channels in one order from north to south, so that a channel's west and east pins face each other
proc channel_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend ports [get_full_name $port]
        }
    }
    return [lsort -dictionary $ports]
}

proc place_edge_channels {edge top bottom channels} {
    set total 0
    foreach {name patterns} $channels {
        set ports($name) [channel_ports $patterns]
        incr total [llength $ports($name)]
    }
    set pitch [expr {($top - $bottom) / $total}]
    set upper $top
    foreach {name patterns} $channels {
        set lower [expr {$upper - [llength $ports($name)] * $pitch}]
        set_io_pin_constraint -pin_names $ports($name) -region $edge:[format %.3f $lower]-[format %.3f $upper]
        flow_note [format "pins: %s %s %d ports at %.1f to %.1f um" $edge $name [llength $ports($name)] $lower $upper]
        set upper $lower
    }
}

set edge_top [expr {$core_y1 - 0.5}]
set edge_bottom [expr {$core_y0 + 0.5}]
place_edge_channels left $edge_top $edge_bottom {
    r {s_axi_r*}
    w {s_axi_w*}
    b {s_axi_b*}
    aw {s_axi_aw*}
    ar {s_axi_ar*}
}
place_edge_channels right $edge_top $edge_bottom {
    r {m_axi_r*}
    w {m_axi_w*}
    b {m_axi_b*}
    aw {m_axi_aw*}
    ar {m_axi_ar*}
    walk {walk_*}
    fill {fill_*}
    shootdown {sd_*}
    status {stat_*}
}

# clock, reset, test and scan at the east end of the north edge: the top reaches them from its column beside the
# slices, since its channels between the slices hold no rows for repeaters
set_io_pin_constraint -pin_names [channel_ports {clk rst_n scan_en test_mode scan_in* scan_out*}] \
    -region top:[format %.3f [expr {$core_x1 - 16.5}]]-[format %.3f [expr {$core_x1 - 0.5}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 0.5 \
    -write_pin_placement $build_dir/floorplan/pins.tcl
