# hold margin of the eco's repairs (ps): only the patch's nets can take hold cells, and sign-off read the path from
# u_status.clear_acknowledge[4] to u_control.clear_request[4] 7.1 ps below this flow's timer (-3.9 against +3.2 ps,
# sign-off run eco_try1), so the margin is about 1.1 times that
set eco_hold_margin 8

proc write_list {path items} {
    file mkdir [file dirname $path]
    set file [open $path w]
    foreach item $items {
        puts $file $item
    }
    close $file
}

proc sequential_master {name} {
    return [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $name]
}

# the net that a port's logic reads: behind the input buffer where the port has one, so that the port keeps one load
proc port_reader_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port $name with a net"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

# combinational cells that drive a net, back to registers, clock gates, macros and ports
proc fanin_cells {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [sequential_master [$master getName]] || [string match clkbuf* [$inst getName]]} {
                continue
            }
            lappend found [$inst getName]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# cells of a list that drive no load, removed until none is left; a net that keeps no pin goes with them
proc sweep_unloaded {names} {
    set block [ord::get_db_block]
    set removed {}
    set changed 1
    while {$changed} {
        set changed 0
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set loaded 0
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                lappend outputs $net
                if {[llength [$net getBTerms]]} {
                    set loaded 1
                }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        set loaded 1
                    }
                }
            }
            if {$loaded} {
                continue
            }
            set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
            odb::dbInst_destroy $inst
            foreach net [concat $outputs $inputs] {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            lappend removed $name
            set changed 1
        }
    }
    return $removed
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# new cells at the mean place of the pins that they connect to, new cells included, over a number of passes; nets with
# many pins (clocks, resets, the scan enable) would pull every cell to the middle and are left out
proc place_at_neighbours {insts passes {max_pins 16}} {
    set block [ord::get_db_block]
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set anchors_x 0.0
    set anchors_y 0.0
    set anchors 0
    set position {}
    set links {}
    foreach inst $insts {
        set name [$inst getName]
        set fixed {}
        set moving {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pins} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $new [$neighbour getName]]} {
                    lappend moving [$neighbour getName]
                } else {
                    lappend fixed [inst_center $neighbour]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        dict set links $name [list $fixed $moving]
        if {[llength $fixed]} {
            set x [tcl::mathop::+ {*}[lmap point $fixed { lindex $point 0 }]]
            set y [tcl::mathop::+ {*}[lmap point $fixed { lindex $point 1 }]]
            dict set position $name [list [expr {$x / [llength $fixed]}] [expr {$y / [llength $fixed]}]]
            set anchors_x [expr {$anchors_x + $x}]
            set anchors_y [expr {$anchors_y + $y}]
            incr anchors [llength $fixed]
        }
    }
    if {$anchors == 0} {
        error "eco: the new cells connect to nothing placed"
    }
    set middle [list [expr {$anchors_x / $anchors}] [expr {$anchors_y / $anchors}]]
    foreach inst $insts {
        if {![dict exists $position [$inst getName]]} {
            dict set position [$inst getName] $middle
        }
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        set next {}
        dict for {name link} $links {
            lassign $link fixed moving
            set points $fixed
            foreach other $moving {
                lappend points [dict get $position $other]
            }
            if {![llength $points]} {
                dict set next $name [dict get $position $name]
                continue
            }
            set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
            set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
            dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        set position $next
    }
    set core [$block getCoreArea]
    foreach inst $insts {
        lassign [dict get $position [$inst getName]] x y
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# start cells held where they stand around a legalization, and set back to PLACED after it; fixed macros keep their status
proc lock_cells {names status} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set current [$inst getPlacementStatus]
        if {$current in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

# the net on a pin of the nearest start cell that has that pin connected
proc nearest_pin_net {inst pin names} {
    set block [ord::get_db_block]
    lassign [inst_center $inst] x y
    set best ""
    set best_distance ""
    foreach name $names {
        set other [$block findInst $name]
        if {$other eq "NULL"} {
            continue
        }
        set iterm [$other findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [inst_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$iterm getNet]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no start cell has $pin connected"
    }
    return $best
}

# clocks that reach a register's clock pin, by name
proc scan_clock_names {inst} {
    return [lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]]
}

# new scan flip-flops join the chain whose flip-flop is nearest, as long as that chain stays within one flip-flop of the
# longest balanced length; each chain takes its new ones of one clock after the flip-flop of that clock nearest their
# middle whose link to the next, of that clock too, is a plain net, in nearest-neighbour order; returns the nets whose
# pins changed
# a link between clk and ctl_clk registers is timed as a crossing in func, and the start's net that drives it is kept
# from the repairs: such a link missed hold by 7.7 ps at FF on the top of release 1.7 (build eco 5)
proc stitch_into_nearest_chain {flops first count} {
    if {![llength $flops]} {
        return {}
    }
    set chain_of {}
    set chains {}
    set total [llength $flops]
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set members [scan_chain_flops $chain]
        dict set chains $chain $members
        incr total [llength $members]
        foreach inst $members {
            dict set chain_of $inst $chain
        }
    }
    set longest [expr {int(ceil(double($total) / $count))}]
    set room {}
    dict for {chain members} $chains {
        dict set room $chain [expr {max(0, $longest - [llength $members])}]
    }
    # the flip-flops nearest a chain choose first
    set choices {}
    foreach flop $flops {
        lassign [inst_center $flop] x y
        set best {}
        dict for {inst chain} $chain_of {
            lassign [inst_center $inst] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {![dict exists $best $chain] || $distance < [dict get $best $chain]} {
                dict set best $chain $distance
            }
        }
        set ranked [lsort -real -index 1 [lmap chain [dict keys $best] { list $chain [dict get $best $chain] }]]
        lappend choices [list $flop $ranked [lindex $ranked 0 1]]
    }
    set choices [lsort -real -index 2 $choices]
    set groups {}
    foreach choice $choices {
        lassign $choice flop ranked nearest
        foreach pair $ranked {
            set chain [lindex $pair 0]
            if {[dict get $room $chain] > 0} {
                dict incr room $chain -1
                dict lappend groups [list $chain [scan_clock_names $flop]] $flop
                break
            }
        }
    }
    set touched {}
    dict for {key group} $groups {
        lassign $key chain clocks
        set members [dict get $chains $chain]
        set before [llength [scan_chain_flops $chain]]
        set x [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex [inst_center $flop] 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex [inst_center $flop] 1 }]] / [llength $group]}]
        set anchor ""
        set anchor_distance ""
        foreach inst [lrange $members 1 end-1] {
            set net [[$inst findITerm QN] getNet]
            set next [scan_successors $net]
            if {[llength $next] != 1 || [[lindex $next 0] getNet] ne $net} {
                continue
            }
            if {[scan_clock_names $inst] ne $clocks || [scan_clock_names [[lindex $next 0] getInst]] ne $clocks} {
                continue
            }
            lassign [inst_center $inst] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$anchor eq "" || $distance < $anchor_distance} {
                set anchor $inst
                set anchor_distance $distance
            }
        }
        if {$anchor eq ""} {
            error "eco: scan chain $chain has no plain link of $clocks to insert into"
        }
        set anchor_net [[$anchor findITerm QN] getNet]
        set successor [lindex [scan_successors $anchor_net] 0]
        set order {}
        set left $group
        set current $anchor
        while {[llength $left]} {
            lassign [inst_center $current] cx cy
            set best [lindex [lsort -integer -index 1 [lmap flop $left {
                lassign [inst_center $flop] fx fy
                list $flop [expr {abs($fx - $cx) + abs($fy - $cy)}]
            }]] 0 0]
            lappend order $best
            set left [lsearch -all -inline -exact -not $left $best]
            set current $best
        }
        set previous $anchor_net
        lappend touched [$anchor_net getName]
        foreach flop $order {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            lappend touched [$previous getName]
        }
        $successor disconnect
        $successor connect $previous
        set length [llength [scan_chain_flops $chain]]
        if {$length != $before + [llength $order]} {
            error "eco: scan chain $chain reads back $length flip-flops, $before + [llength $order] expected"
        }
        puts "flow: eco: scan chain $chain takes [llength $order] flip-flops of $clocks after [$anchor getName], now $length long"
    }
    return $touched
}

# start cells and start nets kept from every repair, so that the repairs size and buffer the patch's own nets alone;
# a start net that the patch gave new loads keeps its driver too, and a critical one has its new loads isolated
proc freeze_start {cells nets} {
    set block [ord::get_db_block]
    set frozen_cells [lmap name $cells { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
    set frozen_nets [lmap name $nets {
        set net [$block findNet $name]
        expr {$net ne "NULL" && ![$net isSpecial] ? $name : [continue]}
    }]
    set_dont_touch [get_cells $frozen_cells]
    set_dont_touch [get_nets $frozen_nets]
    set ::frozen [list $frozen_cells $frozen_nets]
    flow_note "eco: [llength $frozen_cells] start cells and [llength $frozen_nets] start nets kept from the repairs"
}

# the marks go before the database is written, since the supply connection skips what they mark
proc thaw_start {} {
    lassign $::frozen cells nets
    set block [ord::get_db_block]
    unset_dont_touch [get_cells [lmap name $cells { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]]
    unset_dont_touch [get_nets [lmap name $nets { expr {[$block findNet $name] ne "NULL" ? $name : [continue]} }]]
}

# a new clock gate takes the master and the leaf buffers of the start's gate most like it by name: the same number of
# buffers of the same master, each driving a group of the gate's sinks, placed at the group's middle
proc copy_gate_leaves {gate start_gates} {
    set block [ord::get_db_block]
    set name [$gate getName]
    set analogue ""
    set best -1
    foreach other $start_gates {
        set prefix [string length [common_prefix $name $other]]
        set suffix [string length [common_prefix [string reverse $name] [string reverse $other]]]
        if {$prefix + $suffix > $best} {
            set analogue $other
            set best [expr {$prefix + $suffix}]
        }
    }
    set analogue [$block findInst $analogue]
    set analogue_net [[$analogue findITerm GCLK] getNet]
    set buffers [lmap iterm [$analogue_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {![llength $buffers] || [lsearch -not -glob [lmap inst $buffers { $inst getName }] clkbuf*] >= 0} {
        error "eco: [$analogue getName] drives no leaf buffers alone"
    }
    $gate swapMaster [$analogue getMaster]
    set gate_net [[$gate findITerm GCLK] getNet]
    $gate_net setSigType CLOCK
    if {[$analogue_net getNonDefaultRule] ne "NULL"} {
        $gate_net setNonDefaultRule [$analogue_net getNonDefaultRule]
    }
    set sinks [lmap iterm [$gate_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set groups [cluster_by_place $sinks [llength $buffers]]
    set created {}
    set index 0
    foreach group $groups {
        set buffer_master [[lindex $buffers 0] getMaster]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_eco_${index}_[$gate_net getName]]
        set leaf_net [odb::dbNet_create $block [$gate_net getName]_leaf$index]
        $leaf_net setSigType CLOCK
        set leaf_analogue [[[lindex $buffers 0] findITerm Y] getNet]
        if {[$leaf_analogue getNonDefaultRule] ne "NULL"} {
            $leaf_net setNonDefaultRule [$leaf_analogue getNonDefaultRule]
        }
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm Y] connect $leaf_net
        set xs {}
        set ys {}
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf_net
            lassign [inst_center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        lappend created $buffer
        incr index
    }
    flow_note "eco: $name takes [[$gate getMaster] getName] and [llength $created] leaf buffers, as [$analogue getName]"
    return $created
}

proc common_prefix {a b} {
    set length 0
    while {$length < [string length $a] && $length < [string length $b] && [string index $a $length] eq [string index $b $length]} {
        incr length
    }
    return [string range $a 0 [expr {$length - 1}]]
}

# pins split into groups of neighbours: cut along the longer side of their bounding box, in halves of equal count
proc cluster_by_place {iterms count} {
    if {$count <= 1 || [llength $iterms] <= 1} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms { concat [list $iterm] [inst_center [$iterm getInst]] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 0 }]
    set first_count [expr {$count / 2}]
    set split [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
    return [concat [cluster_by_place [lrange $sorted 0 $split-1] $first_count] \
        [cluster_by_place [lrange $sorted $split end] [expr {$count - $first_count}]]]
}

# the start's nets keep the start's extraction; the nets that the patch or a repair made or changed take the estimate
# on their global routes
proc estimate_changed_nets {start_spef start_nets changed} {
    set block [ord::get_db_block]
    set names {}
    foreach name $changed {
        dict set names $name 1
    }
    set start {}
    foreach name $start_nets {
        dict set start $name 1
    }
    foreach net [$block getNets] {
        if {![dict exists $start [$net getName]]} {
            dict set names [$net getName] 1
        }
    }
    set base $::build_dir/$::env(FLOW_STAGE)/changed_estimate
    estimate_parasitics -global_routing -spef_file $base.spef
    foreach corner [dict keys $::corners] {
        set source [expr {[file exists ${base}_$corner.spef] ? "${base}_$corner.spef" : "$base.spef"}]
        read_spef -corner $corner $start_spef
        write_spef_nets $source $names ${base}_${corner}_nets.spef
        read_spef -corner $corner ${base}_${corner}_nets.spef
    }
    read_constraints_on_wires
    flow_note "eco: [dict size $names] nets on the estimate of their global routes, the rest on the start's extraction"
}

# a new cell reads a start signal on the branch of its buffer tree nearest it, not at the root; returns the nets whose
# pins changed
proc attach_to_nearest_branch {nets new_names} {
    set new {}
    foreach name $new_names {
        dict set new $name 1
    }
    set touched {}
    set moved 0
    foreach net $nets {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set branches [list $net]
        set queue [list $net]
        while {[llength $queue]} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $new [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend branches $out
                    lappend queue $out
                }
            }
        }
        if {[llength $branches] == 1} {
            continue
        }
        set middles {}
        foreach branch $branches {
            set xs {}
            set ys {}
            foreach iterm [$branch getITerms] {
                if {[$iterm isInputSignal] && ![dict exists $new [[$iterm getInst] getName]]} {
                    lassign [inst_center [$iterm getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                lappend middles [list $branch [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![dict exists $new [[$iterm getInst] getName]]} {
                continue
            }
            lassign [inst_center [$iterm getInst]] x y
            set best [lindex [lsort -real -index 1 [lmap middle $middles {
                lassign $middle branch mx my
                list $branch [expr {abs($mx - $x) + abs($my - $y)}]
            }]] 0 0]
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                lappend touched [$best getName]
                incr moved
            }
        }
    }
    flow_note "eco: $moved new pins moved to the nearest branch of their start signal's buffer tree"
    return [lsort -unique $touched]
}

# new loads on a start net whose driver had little setup slack go behind one new buffer beside the driver, so that the
# start's path sees one pin and no long wire
proc isolate_new_loads {net new_names master name} {
    set block [ord::get_db_block]
    set new {}
    foreach cell $new_names {
        dict set new $cell 1
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [dict exists $new [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        return ""
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    lassign [inst_center $driver] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# clock arrival at every clock pin of a register or gate: latest at the slow corner and earliest at the fast one
proc write_clock_arrivals {path} {
    set file [open $path w]
    foreach pin [get_pins -hierarchical */CLK] {
        # spare flip-flops have their clock pins tied low, so no clock arrives there
        if {[string match spare_* [get_full_name $pin]]} {
            continue
        }
        puts $file [format "%s %.2f %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $file
}

# data pins of registers and gates with their hold slack at the fast corner, on the start's nets or on the patch's
# ({pin net slack} for each)
proc data_pin_hold {start_nets on_start} {
    set start {}
    foreach name $start_nets {
        dict set start $name 1
    }
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![sequential_master [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin eq "CLK" || $net eq "NULL" || [dict exists $start [$net getName]] != $on_start} {
                continue
            }
            set slack [get_property [get_pins [$inst getName]/$pin] slack_min]
            if {[string is double -strict $slack]} {
                lappend pins [list [$inst getName]/$pin [$net getName] $slack]
            }
        }
    }
    return $pins
}

# earliest hold slack at the fast corner over the data pins of registers and gates whose net the patch made
proc patch_hold_slack {start_nets} {
    set pins [data_pin_hold $start_nets 0]
    if {![llength $pins]} {
        error "eco: no data pin of a register reads a net of the patch"
    }
    return [lindex [lsort -real -index 2 $pins] 0 2]
}

# start nets into a register's or gate's data pin whose hold at the fast corner is under the threshold, freed for the
# hold repair: the patch's sinks on the start's tree move the clock of start registers by a few picoseconds, and the
# top of release 1.7 met hold by 0.5 ps at its input registers, which the move took to -0.2 ps (build eco 6)
proc free_start_hold_ends {start_nets threshold} {
    set freed {}
    foreach entry [data_pin_hold $start_nets 1] {
        lassign $entry pin net slack
        if {$slack < $threshold && [lsearch -exact $freed $net] < 0} {
            lappend freed $net
        }
    }
    if {[llength $freed]} {
        unset_dont_touch [get_nets $freed]
    }
    return $freed
}

# a legalization that moves only the cells that are not the start's
proc legalize_new_cells {start_cells} {
    lock_cells $start_cells LOCKED
    detailed_placement
    check_placement -verbose
    lock_cells $start_cells PLACED
}

# the start as its own flow extracted it, timed and reported, with its clock arrivals
proc read_eco_start {} {
    read_tree_stage $::env(ECO_START)
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $::env(ECO_START_SPEF)
    }
    read_constraints_on_wires
    report_stage start
    write_clock_arrivals $::build_dir/patch/start_clock_arrivals.txt
}

# the changed nets on their global routes, extracted and reported
proc route_changed_nets {} {
    detailed_route -bottom_routing_layer $::level_min_layer -top_routing_layer $::level_max_layer \
        -output_drc $::build_dir/route/drc.rpt
    flow_note "eco: [count_markers $::build_dir/route/drc.rpt] routing violations"
    extract_wires $::build_dir/route/route.spef
    report_stage route
}
