set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::units}]
}

proc dbu {value} {
    return [expr {round($value * $::units)}]
}

# down to a multiple of step
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc instances_of {master} {
    return [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
    }]]
}

# blocks by query: the four slices and the five table SRAMs
set slices [instances_of mmu_slice]
set srams [instances_of $level_sram_master]
if {[llength $slices] != 4 || [llength $srams] != 5} {
    error "expected 4 mmu_slice and 5 $level_sram_master instances, found [llength $slices] and [llength $srams]"
}
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set sram [$db findMaster $level_sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

# die from the starting utilization: the top's own cells and SRAMs over the core less the slices
# cell_area is the floorplan stage's own sum, with flip-flops at the size of their scan twins
set own_area [expr {$cell_area + [llength $srams] * $sram_width * $sram_height}]
set slice_area [expr {4 * $slice_width * $slice_height}]
set core_height [expr {ceil($level_core_height / $row_height) * $row_height}]
set area_width [expr {($own_area / $level_utilization + $slice_area) / $core_height}]

# die from the plan's columns, west to east: port buffers, slices, west turning column, SRAM row, east column
# the SRAMs stand in two facing pairs behind the directory: D(N) L0(FN) channel L1(N) L2(FN) channel L3(N)
set buffer_row $level_buffer_row
set west_column $level_west_column
set sram_channel $level_sram_channel
set back_gap $level_back_gap
set east_column $level_east_column
set row_width [expr {5 * $sram_width + 2 * $sram_channel + 2 * $back_gap}]
set plan_width [expr {$buffer_row + $slice_width + $west_column + $row_width + $east_column}]

set core_width [expr {ceil(max($area_width, $plan_width) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $level_core_space}]
set die_height [expr {$core_height + 2 * $level_core_space}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $level_core_space $level_core_space [expr {$die_width - $level_core_space}] [expr {$die_height - $level_core_space}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_layer_settings

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set utilization [expr {$own_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $slice_area)}]
flow_note [format "top floorplan: own area %.1f um2, slices %.1f um2, width at %.0f%% %.1f um, by the plan %.1f um" \
    $own_area $slice_area [expr {100 * $level_utilization}] $area_width $plan_width]
flow_note [format "top floorplan: die %.2f x %.2f um, aspect %.2f, utilization of the top %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {100 * $utilization}]]

# blocks go on a grid that keeps their pins on the top's tracks: M4 and M6 across, M3, M5 and M7 along
set grid_x 0.576
set grid_y 0.192

# slices in one column against the west edge, slice 0 northmost
set slice_x [snap [expr {$core_x0 + $buffer_row}] $grid_x]
set north_y [snap [expr {$core_y1 - $slice_height}] $grid_y]
set south_y [expr {ceil($core_y0 / $grid_y - 1e-6) * $grid_y}]
set slice_boxes {}
foreach name $slices index {0 1 2 3} {
    set y [expr {$index == 3 ? $south_y : [snap [expr {$north_y - $index * ($north_y - $south_y) / 3}] $grid_y]}]
    place_macro -macro_name $name -location [list $slice_x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend slice_boxes [list $slice_x $y [expr {$slice_x + $slice_width}] [expr {$y + $slice_height}]]
}
flow_note [format "top floorplan: slices at x %.3f um, channels between them %s um" $slice_x \
    [join [lmap upper [lrange $slice_boxes 0 2] lower [lrange $slice_boxes 1 3] { format %.2f [expr {[lindex $upper 1] - [lindex $lower 3]}] }] ", "]]

# table SRAMs in one row against the east column, in the middle of the core's height or against its south edge
set row_x [snap [expr {$core_x1 - $east_column - $row_width}] $grid_x]
if {$level_row_place eq "south"} {
    set row_y [expr {ceil($core_y0 / $grid_y - 1e-6) * $grid_y}]
} else {
    set row_y [snap [expr {($core_y0 + $core_y1 - $sram_height) / 2}] $grid_y]
}
if {$row_x < $slice_x + $slice_width + $west_column - $grid_x} {
    error [format "the SRAM row needs %.1f um east of the slices and gets %.1f" \
        [expr {$west_column + $row_width + $east_column}] [expr {$core_x1 - $slice_x - $slice_width}]]
}
set directory [lsearch -inline -glob $srams u_directory.*]
set leaves [lsort -dictionary [lsearch -all -inline -glob $srams u_leaf*]]
if {$directory eq "" || [llength $leaves] != 4} {
    error "expected the directory and four leaf banks among $srams"
}
set x $row_x
set channels {}
foreach name [concat [list $directory] $leaves] orientation {R0 MY R0 MY R0} step [list $back_gap $sram_channel $back_gap $sram_channel 0] {
    place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $sram_width}]
    if {$step == $sram_channel} {
        lappend channels $x
    }
    set x [expr {$x + $step}]
}
set sram_row [list $row_x $row_y [expr {$row_x + $row_width}] [expr {$row_y + $sram_height}]]
flow_note [format "top floorplan: SRAM row %.2f to %.2f um across, %.2f to %.2f um up" \
    [lindex $sram_row 0] [lindex $sram_row 2] [lindex $sram_row 1] [lindex $sram_row 3]]

# keep-outs: no rows within a halo of any block, and the SRAM pin channels stay half empty
# for the hold buffers (about five on each SRAM input) and the walker; the blockage ends inside the rows so that it covers no end cap
set level_macro_halo 1.08
set inset [expr {$level_macro_halo + 1.0}]
foreach left $channels {
    set blockage [odb::dbBlockage_create $block [dbu [expr {$left + $inset}]] [dbu $row_y] \
        [dbu [expr {$left + $sram_channel - $inset}]] [dbu [expr {$row_y + $sram_height}]]]
    $blockage setMaxDensity 50
}

# west pins: each slice's cluster port faces its own slice, pin for pin, on the slice pin's track and layer
proc pin_shape {iterm} {
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    return [list $layer [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach name $slices index {0 1 2 3} {
    set count 0
    foreach iterm [[$block findInst $name] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match s_axi_* $pin]} {
            continue
        }
        set port s${index}_[string range $pin 2 end]
        if {[$block findBTerm $port] eq "NULL"} {
            error "slice pin $name/$pin has no port $port"
        }
        lassign [pin_shape $iterm] layer y
        place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
        incr count
    }
    flow_note "pins: left s${index}_axi $count ports beside $name"
}

# east pins: a port whose channel crosses the SRAM row on M6 faces its own slice's east pins; of the others, those
# north of the first crossing port are packed down from the north end and the rest up from the south end, so that
# their channels reach them through the strips; each port keeps the order of the slice's own east edge
# places are every second track of M4 and of M6
proc edge_places {lower upper} {
    set places {}
    foreach {layer offset pitch} {M4 0.012 0.096 M6 0.016 0.128} {
        for {set y [expr {$offset + ceil(($lower - $offset) / $pitch) * $pitch}]} {$y < $upper} {set y [expr {$y + $pitch}]} {
            lappend places [list $y $layer]
        }
    }
    return [lsort -real -decreasing -index 0 $places]
}

set places_per_micron [expr {1 / 0.096 + 1 / 0.128}]
set north_end [expr {$core_y1 - 0.5}]
set south_end [expr {$core_y0 + 0.5}]
set first_crossing [expr {[llength $level_row_crossing] ? min(4, [tcl::mathfunc::min {*}$level_row_crossing]) : 2}]
set north_ports {}
set south_ports {}
foreach index {0 1 2 3} {
    if {$index in $level_row_crossing} {
        continue
    } elseif {$index < $first_crossing} {
        lappend north_ports $index
    } else {
        set south_ports [linsert $south_ports 0 $index]
    }
}
foreach index [concat $north_ports $south_ports $level_row_crossing] {
    set name [lindex $slices $index]
    set ordered {}
    foreach iterm [[$block findInst $name] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match m_axi_* $pin]} {
            lappend ordered [list m${index}_[string range $pin 2 end] [lindex [pin_shape $iterm] 1]]
        }
    }
    set ordered [lsort -real -decreasing -index 1 $ordered]
    set length [expr {1.05 * [llength $ordered] / $places_per_micron}]
    if {$index in $level_row_crossing} {
        # spread over the height that the channel takes on M6 across the row, so that its wires reach their pins
        # with short jogs in the east column
        set length [expr {[llength $ordered] / $level_row_crossing_density}]
        set middle [expr {([lindex $ordered 0 1] + [lindex $ordered end 1]) / 2}]
        set lower [expr {$middle - $length / 2}]
        set upper [expr {$middle + $length / 2}]
    } elseif {$index in $north_ports} {
        set upper $north_end
        set lower [expr {$upper - $length}]
        set north_end $lower
    } else {
        set lower $south_end
        set upper [expr {$lower + $length}]
        set south_end $upper
    }
    set places [edge_places $lower $upper]
    if {[llength $places] < [llength $ordered]} {
        error "m${index}_axi needs [llength $ordered] places on the east edge and has [llength $places]"
    }
    set step [expr {double([llength $places]) / [llength $ordered]}]
    for {set number 0} {$number < [llength $ordered]} {incr number} {
        lassign [lindex $places [expr {int($number * $step)}]] y layer
        place_pin -pin_name [lindex $ordered $number 0] -layer $layer -location [list $die_width $y] -force_to_die_boundary
    }
    flow_note [format "pins: right m%d_axi %d ports at %.1f to %.1f um" $index [llength $ordered] $lower $upper]
}

# north pins: the slices' scan chains, clock, resets and test over the west column, where repeaters can stand on the
# way to the slices' pins at the east ends of their north edges, and the control port over the SRAM row, where the
# control block sits under them
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}

set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] \
    -region top:[format %.3f [expr {$slice_x + $slice_width + 0.6}]]-[format %.3f [expr {$row_x - 0.6}]]
set_io_pin_constraint -pin_names [port_names {clk clk_div_phase rst_n rst_ctl_n scan_en test_mode}] \
    -region top:[format %.3f [expr {$slice_x + $slice_width + 0.6}]]-[format %.3f [expr {$row_x - 0.6}]]
set_io_pin_constraint -pin_names [port_names {ctl_*}] \
    -region top:[format %.3f [lindex $sram_row 0]]-[format %.3f [lindex $sram_row 2]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 \
    -write_pin_placement $build_dir/floorplan/pins.tcl

source flow/mmu_top/clock_plan.tcl
