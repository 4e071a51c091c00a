proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# the level's scan flip-flops; spare flip-flops (spare_*) stand off the chains until a metal-only change takes one
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# each DFFHQNxN becomes SDFHxN of the same threshold voltage; both have only QN, so chains invert
proc swap_scan_flops {exclude} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net scan_en]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
            continue
        }
        set inst_name [$inst getName]
        if {[llength [lmap pattern $exclude { expr {[string match $pattern $inst_name] ? 1 : [continue]} }]]} {
            lappend kept $inst_name
            continue
        }
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set orient [$inst getOrient]
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setLocation $x $y
            $scan setOrient $orient
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "flow: scan: $swapped flip-flops swapped, [llength $kept] kept off the chains"
    return $swapped
}

# the chains run in vertical bands from west to east; in each band the chain goes down the band's west half and back up its east half,
# so it starts and ends at the north edge next to its scan ports
# with bands of rows, for ports at the east end of the north edge, the bands run from north to south, and a chain goes west
# along its band's north half and back east along its south half, so it starts and ends at the east edge
proc stitch_scan_chains {first count {bands columns}} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    if {![llength $flops]} {
        error "no scan flip-flops to stitch"
    }
    # with bands of rows, each chain starts and ends at the flip-flops nearest its ports, so that the ports' paths
    # inside the level are short; its other flip-flops stay in its band
    set heads {}
    set tails {}
    if {$bands eq "rows"} {
        for {set index 0} {$index < $count} {incr index} {
            set chain [expr {$first + $index}]
            foreach {port ends} [list scan_in\[$chain\] heads scan_out\[$chain\] tails] {
                set box [[$block findBTerm $port] getBBox]
                set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
                set nearest [lindex [lsort -integer -index 1 [lmap inst $flops {
                    lassign [$inst getLocation] x y
                    list $inst [expr {abs($x - $port_x) + abs($y - $port_y)}]
                }]] 0 0]
                dict set $ends $chain $nearest
                set flops [lsearch -all -inline -exact -not $flops $nearest]
            }
        }
        set ordered [lsort -integer -decreasing -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 1] }]]
    } else {
        set ordered [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]]
    }
    set per_chain [expr {int(ceil(double([llength $ordered]) / $count))}]
    set stripe [expr {2 * [[$block getTech] getDbUnitsPerMicron]}]

    for {set index 0} {$index < $count} {incr index} {
        set chain [expr {$first + $index}]
        set band [lrange $ordered [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
        set half [expr {[llength $band] / 2}]
        set down {}
        set up {}
        foreach pair [lrange $band 0 [expr {$half - 1}]] {
            lassign [[lindex $pair 0] getLocation] x y
            lappend down [expr {$bands eq "rows" ? [list [lindex $pair 0] [expr {$x / $stripe}] $y] : [list [lindex $pair 0] [expr {$y / $stripe}] $x]}]
        }
        foreach pair [lrange $band $half end] {
            lassign [[lindex $pair 0] getLocation] x y
            lappend up [expr {$bands eq "rows" ? [list [lindex $pair 0] [expr {$x / $stripe}] $y] : [list [lindex $pair 0] [expr {$y / $stripe}] $x]}]
        }
        set path [concat [serpentine $down decreasing] [serpentine $up increasing]]
        if {[dict exists $heads $chain]} {
            set path [concat [list [dict get $heads $chain]] $path [list [dict get $tails $chain]]]
        }

        set previous [scan_port_net scan_in\[$chain\]]
        foreach inst $path {
            set si [$inst findITerm SI]
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
                [$inst findITerm QN] connect $previous
            }
        }
        connect_scan_out $chain $previous [lindex $path end]
        puts "flow: scan: chain $chain holds [llength $path] flip-flops"
    }
}

# rows of stripes, each walked in turn from west to east or back
proc serpentine {cells direction} {
    set path {}
    set rows [lsort -integer -unique [lmap cell $cells { lindex $cell 1 }]]
    if {$direction eq "decreasing"} {
        set rows [lreverse $rows]
    }
    set east 1
    foreach row $rows {
        set members [lsort -integer -index 2 [lmap cell $cells { expr {[lindex $cell 1] == $row ? $cell : [continue]} }]]
        if {!$east} {
            set members [lreverse $members]
        }
        foreach cell $members {
            lappend path [lindex $cell 0]
        }
        set east [expr {!$east}]
    }
    return $path
}

# the scan output port was tied low before stitching: its buffer now takes the chain's last flip-flop
proc connect_scan_out {chain net last} {
    set block [ord::get_db_block]
    set port_net [scan_port_net scan_out\[$chain\]]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        remove_unread_tie $tie_net
        return
    }
    if {$driver ne ""} {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
}

proc remove_unread_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$readers == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# the SI pins that a net reaches directly or through buffers, hold cells and pairs of inverters (clock buffers aside):
# placement's setup repair moves some links behind an inverter of synthesis and one of its own
proc scan_successors {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            if {$inverted} {
                error "[$inst getName]/SI reads its chain's link through an odd number of inverters"
            }
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB|INV)} $master] && ![string match clkbuf* [$inst getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_successors $out [expr {[string match INV* $master] ? !$inverted : $inverted}]]
            }
        }
    }
    return $found
}

# a chain's flip-flops in shift order, from its scan_in port
proc scan_chain_flops {chain} {
    set flops {}
    set net [scan_port_net scan_in\[$chain\]]
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan chain $chain branches after [llength $flops] flip-flops"
        }
        set inst [[lindex $next 0] getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan chain $chain: [$inst getName] has no QN net"
        }
    }
    return $flops
}

proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# after the tree, each chain takes its flip-flops leaf by leaf: a link between two flip-flops on one leaf net has no skew
# to pay for, and on the chains stitched by location alone 62% of the links ran between leaves and every chain link that
# hold repair buffered was one of them (runs L42 and L43). The chain keeps its flip-flops, its first and its last; the leaves
# follow in the order in which the location order first reached them, and each leaf's flip-flops keep their location
# order. Buffers and inverters that drove nothing but an old link are taken out with it.
proc order_scan_chains_by_leaf {first count} {
    set block [ord::get_db_block]
    set before 0
    set after 0
    set moved 0
    set old_nets {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set flops [scan_chain_flops $chain]
        if {[llength $flops] < 3} {
            error "scan chain $chain holds [llength $flops] flip-flops"
        }
        set leaves {}
        foreach inst [lrange $flops 1 end-1] {
            dict lappend leaves [clock_leaf $inst] $inst
        }
        set order [list [lindex $flops 0]]
        dict for {leaf members} $leaves {
            lappend order {*}$members
        }
        lappend order [lindex $flops end]
        if {[llength $order] != [llength $flops]} {
            error "scan chain $chain: [llength $order] flip-flops ordered of [llength $flops]"
        }
        for {set index 1} {$index < [llength $order]} {incr index} {
            if {[clock_leaf [lindex $flops $index-1]] ne [clock_leaf [lindex $flops $index]]} {
                incr before
            }
            set previous [lindex $order $index-1]
            set inst [lindex $order $index]
            if {[clock_leaf $previous] ne [clock_leaf $inst]} {
                incr after
            }
            set net [[$previous findITerm QN] getNet]
            set si [$inst findITerm SI]
            if {[$si getNet] ne $net} {
                if {[$si getNet] ne "NULL"} {
                    lappend old_nets [[$si getNet] getName]
                }
                $si disconnect
                $si connect $net
                incr moved
            }
        }
        set check [scan_chain_flops $chain]
        if {$check ne $order} {
            error "scan chain $chain: the new order does not read back from its port"
        }
    }
    # buffers left with no load on the old links, followed back through the buffers before them
    set removed 0
    while {[llength $old_nets]} {
        set net [$block findNet [lindex $old_nets 0]]
        set old_nets [lrange $old_nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        set loads [llength [$net getBTerms]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] || [string match clkbuf* [$driver getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend old_nets [$input getName]
        }
    }
    set chained 0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        incr chained [llength [scan_chain_flops $chain]]
    }
    if {$chained != [llength [scan_flops]]} {
        error "scan chains $first to [expr {$first + $count - 1}] read back $chained flip-flops of [llength [scan_flops]]"
    }
    puts "flow: scan: chains $first to [expr {$first + $count - 1}] by clock leaf: $before links between leaves before, $after after, $moved SI pins moved, $removed unloaded buffers removed"
}
