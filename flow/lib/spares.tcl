# spare cells for metal-only changes

# the group of both levels: its roles and cells in placing order, each tie cell beside the cells whose inputs it holds
set spare_vt R
set spare_group {tie0 TIELOx1 flop SDFHx1 inv0 INVx2 inv1 INVx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
    xor0 XOR2x1 inv2 INVx2 inv3 INVx2 and0 AND2x2 or0 OR2x2 aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1 xnor0 XNOR2x1 tie1 TIEHIx1}
set spare_ties {tie0 {flop inv0 inv1 nand0 nand1 nor0 nor1 xor0} tie1 {inv2 inv3 and0 or0 aoi21 oai21 ao22 xnor0}}

# spare cells are named spare_<group>_<role>, and their tie nets spare_<group>_low<n> after tie<n>: a net must not
# share a cell's name, which the netlist readers refuse
proc is_spare {name} {
    return [string match spare_* $name]
}

proc spare_master {base} {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} {
        error "spares: no cell ${base}_ASAP7_75t_$::spare_vt in the kit"
    }
    return $master
}

# the bounding box of a reference, in database units: the die, the core, the level's macros or hardened blocks
# taken together, or one placed instance by name
proc spare_reference_box {reference} {
    set block [ord::get_db_block]
    if {$reference eq "die"} {
        set rect [$block getDieArea]
        return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } elseif {$reference eq "core"} {
        set rect [$block getCoreArea]
        return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } elseif {$reference eq "macros"} {
        set insts [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $::level_macros ? $inst : [continue]} }]
    } elseif {$reference eq "blocks"} {
        set masters [dict keys $::level_blocks]
        set insts [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $masters ? $inst : [continue]} }]
    } else {
        set insts {}
        set inst [$block findInst $reference]
        if {$inst ne "NULL"} {
            lappend insts $inst
        }
    }
    set boxes [lmap inst $insts { expr {[$inst isPlaced] ? [$inst getBBox] : [continue]} }]
    if {[llength $boxes] == 0} {
        error "spares: no placed instance for the reference $reference"
    }
    return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# one edge of a grid box, um: {reference side ?halo? ?offset?}, where halo steps out from the reference by the macro
# halo and the offset (um) moves the edge east or north
proc spare_edge {edge sides} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set side [lindex $edge 1]
    if {$side ni $sides} {
        error "spares: the edge {$edge} is not on the [join $sides { or }] side"
    }
    set value [lindex [spare_reference_box [lindex $edge 0]] [lsearch {west south east north} $side]]
    set outward [expr {$side in {east north} ? 1 : -1}]
    foreach word [lrange $edge 2 end] {
        if {$word eq "halo"} {
            incr value [expr {$outward * round($::level_macro_halo * $units)}]
        } else {
            incr value [expr {round($word * $units)}]
        }
    }
    return [expr {double($value) / $units}]
}

# every grid's box from its edges
proc spare_grid_boxes {} {
    set grids {}
    foreach {name edges pitch} $::level_spare_grids {
        if {[llength $edges] != 4} {
            error "spares: the grid $name needs four edges, west, south, east and north"
        }
        lassign $edges west south east north
        set box [list [spare_edge $west {west east}] [spare_edge $south {south north}] \
            [spare_edge $east {west east}] [spare_edge $north {south north}]]
        flow_note [format "spares: grid %s x %.3f to %.3f um (%s to %s), y %.3f to %.3f um (%s to %s)" $name \
            [lindex $box 0] [lindex $box 2] $west $east [lindex $box 1] [lindex $box 3] $south $north]
        lappend grids $name $box $pitch
    }
    return $grids
}

# grid points of every grid, the base grid's points inside a later grid's box left out
proc spare_grid_points {} {
    set grids [spare_grid_boxes]
    set points {}
    set boxes {}
    foreach {name box pitch} $grids {
        lappend boxes $box
    }
    set index 0
    foreach {name box pitch} $grids {
        lassign $box x0 y0 x1 y1
        lassign $pitch px py
        set columns [expr {max(1, int(floor(($x1 - $x0) / $px + 1e-6)))}]
        set rows [expr {max(1, int(floor(($y1 - $y0) / $py + 1e-6)))}]
        # the points sit in the middle of equal cells of the box
        set cx [expr {($x1 - $x0) / $columns}]
        set cy [expr {($y1 - $y0) / $rows}]
        for {set j 0} {$j < $rows} {incr j} {
            for {set i 0} {$i < $columns} {incr i} {
                set x [expr {$x0 + ($i + 0.5) * $cx}]
                set y [expr {$y0 + ($j + 0.5) * $cy}]
                set inside 0
                if {$index == 0} {
                    foreach other [lrange $boxes 1 end] {
                        lassign $other ox0 oy0 ox1 oy1
                        if {$x >= $ox0 && $x < $ox1 && $y >= $oy0 && $y < $oy1} {
                            set inside 1
                        }
                    }
                }
                if {!$inside} {
                    lappend points [list $name $x $y]
                }
            }
        }
        incr index
    }
    return $points
}

# free runs of sites in every row: the row less placed cells, macros with their halo, and blockages
proc spare_free_runs {halo} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set halo [expr {round($halo * $units)}]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend obstacles [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set runs {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set cuts {}
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy1 > $y0 && $oy0 < $y1 && $ox1 > [$box xMin] && $ox0 < [$box xMax]} {
                lappend cuts [list $ox0 $ox1]
            }
        }
        set start [$box xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cx0 cx1
            if {$cx0 > $start} {
                lappend runs [list $row $start $cx0]
            }
            set start [expr {max($start, $cx1)}]
        }
        if {$start < [$box xMax]} {
            lappend runs [list $row $start [$box xMax]]
        }
    }
    return $runs
}

# a grid point over a macro or a hardened block, or within its halo
proc spare_point_on_block {x y halo} {
    set block [ord::get_db_block]
    set halo [expr {round($halo * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
                return 1
            }
        }
    }
    return 0
}

proc insert_spare_groups {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set masters {}
    set width 0
    foreach {role base} $::spare_group {
        set master [spare_master $base]
        dict set masters $role $master
        incr width [$master getWidth]
    }
    set tie_of {}
    foreach {tie roles} $::spare_ties {
        foreach role $roles {
            if {![dict exists $masters $role]} {
                error "spares: tie $tie holds $role, which the group lacks"
            }
            dict set tie_of $role $tie
        }
    }
    foreach {role master} $masters {
        if {![string match TIE* [$master getName]] && ![dict exists $tie_of $role]} {
            error "spares: no tie holds the inputs of $role"
        }
    }

    set runs [spare_free_runs $::level_macro_halo]
    set reach [expr {round($::level_spare_reach * $units)}]
    set placed 0
    set skipped {}
    set on_blocks 0
    set area 0.0
    set per_grid {}
    foreach point [spare_grid_points] {
        lassign $point grid px py
        set tx [expr {round($px * $units)}]
        set ty [expr {round($py * $units)}]
        # the nearest run that holds the whole group, by the distance of the group's middle from the point
        set best ""
        set best_cost [expr {$reach + 1}]
        set index 0
        foreach run $runs {
            lassign $run row x0 x1
            set box [$row getBBox]
            set row_middle [expr {([$box yMin] + [$box yMax]) / 2}]
            set dy [expr {abs($row_middle - $ty)}]
            if {$dy <= $reach && $x1 - $x0 >= $width} {
                set site_width [[$row getSite] getWidth]
                set origin [$box xMin]
                set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
                set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
                if {$x + $width <= $x1} {
                    set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $x]
                    }
                }
            }
            incr index
        }
        if {$best eq ""} {
            if {[spare_point_on_block $tx $ty $::level_macro_halo]} {
                incr on_blocks
            } else {
                lappend skipped [format "%s at %.1f %.1f" $grid $px $py]
            }
            continue
        }
        lassign $best index x
        lassign [lindex $runs $index] row x0 x1
        set group [format %02d $placed]
        set y [[$row getBBox] yMin]
        set orient [$row getOrient]
        set nets {}
        foreach {tie roles} $::spare_ties {
            dict set nets $tie [odb::dbNet_create $block spare_${group}_[string map {tie low} $tie]]
        }
        set left $x
        dict for {role master} $masters {
            set inst [odb::dbInst_create $block $master spare_${group}_$role]
            $inst setOrient $orient
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            incr left [$master getWidth]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
            if {[string match TIE* [$master getName]]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
                        $iterm connect [dict get $nets $role]
                    }
                }
            } else {
                # the flip-flop's clock pin is of the CLOCK kind, and is tied as well
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
                        $iterm connect [dict get $nets [dict get $tie_of $role]]
                    }
                }
            }
            $inst setDoNotTouch 1
        }
        dict for {tie net} $nets {
            $net setDoNotTouch 1
        }
        # the rest of the run stays free for the next group
        set runs [lreplace $runs $index $index [list $row $x0 $x] [list $row $left $x1]]
        dict incr per_grid $grid
        incr placed
    }
    dict for {grid count} $per_grid {
        flow_note "spares: $count groups on the grid $grid"
    }
    flow_note "spares: $on_blocks grid points over macros and their halos take no group"
    foreach point $skipped {
        flow_note "spares: no free run within $::level_spare_reach um of the $point um point"
    }
    flow_note [format "spares: %d groups of %d cells, %.1f um2" $placed [dict size $masters] $area]
    if {$placed == 0} {
        error "spares: no group placed"
    }
    return $placed
}
