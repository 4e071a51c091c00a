# clock gates and their registers: the registers that each gate clocks through the buffers of its branch, where they
# stand, and how the tree clocks the gate against them. A gate of a generated clock (ctl_clk at the top) is listed with
# its registers, which count from that clock.

# the sink pins below a net, through buffers and inverters, and the number of cell levels down to the deepest of them
proc gate_branch_sinks {net {depth 0}} {
    set sinks {}
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [gate_branch_sinks [$output getNet] [expr {$depth + 1}]] more below
                    set sinks [concat $sinks $more]
                    set deepest [expr {max($deepest, $below)}]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $deepest]
}

# the clock gates of the level, with the registers that each clocks
proc level_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set output [$inst findITerm GCLK]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            lassign [gate_branch_sinks [$output getNet]] sinks depth
            dict set gates $inst [list $sinks $depth]
        }
    }
    return $gates
}

# the middle of an arrival window at a pin (ps), at one corner, from whichever clock reaches it; empty where none does
proc gate_pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# the x and y of each sink pin, in database units
proc sink_points {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list $xs $ys]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# one row a gate: its registers, the half perimeter of their box, the gate's distance from their median point, the cell
# levels of its branch, and at SS and FF the gate's clock arrival, its registers' mean arrival and the difference (the
# branch below the gate, the gate included); the arrivals are left out before the tree
proc report_clock_gates {path {corners {slow fast}}} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set timed [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    set corners [lmap corner $corners { expr {[dict exists $::corners $corner] ? $corner : [continue]} }]
    set file [open $path w]
    set head [format "%-44s %-22s %5s %7s %7s %6s" gate cell regs span_um off_um levels]
    foreach corner $corners {
        set tag [dict get $::corners $corner]
        append head [format " %8s %8s %8s" clk_$tag regs_$tag below_$tag]
    }
    append head [format " %8s  %s" enable_ps enable_from]
    puts $file $head
    foreach {inst branch} [level_clock_gates] {
        lassign $branch sinks depth
        lassign [sink_points $sinks] xs ys
        set span 0.0
        set off 0.0
        if {[llength $xs]} {
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
            lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
            set off [expr {(abs($gate_x - [median $xs]) + abs($gate_y - [median $ys])) / $dbu}]
        }
        set row [format "%-44s %-22s %5d %7.1f %7.1f %6d" [$inst getName] [[$inst getMaster] getName] [llength $sinks] $span $off $depth]
        foreach corner $corners {
            set arrivals {}
            if {$timed} {
                foreach sink $sinks {
                    set arrival [gate_pin_arrival [[$sink getInst] getName]/[[$sink getMTerm] getName] $corner]
                    if {$arrival ne ""} {
                        lappend arrivals $arrival
                    }
                }
            }
            set clock "-"
            set mean "-"
            set below "-"
            if {[llength $arrivals]} {
                set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
                set clock [gate_pin_arrival [$inst getName]/CLK $corner]
                if {$clock ne ""} {
                    set below [format %.1f [expr {$mean - $clock}]]
                    set clock [format %.1f $clock]
                } else {
                    set clock "-"
                }
                set mean [format %.1f $mean]
            }
            append row [format " %8s %8s %8s" $clock $mean $below]
        }
        # the enable's worst setup slack at SS, and where its path starts
        set slack "-"
        set from "-"
        if {$timed && [dict exists $::corners slow]} {
            set path [lindex [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max -corner slow \
                -group_path_count 1] 0]
            if {$path ne ""} {
                set slack [format %.1f [expr {[$path slack] * 1e12}]]
                set from [get_full_name [[$path startpoint] pin]]
            }
        }
        append row [format " %8s  %s" $slack $from]
        puts $file $row
    }
    close $file
}

# the clock gates' rule: each gate stands at the median point of its registers, so that the branch below it is as short as
# their spread allows and the delay that balances them against the rest of the tree lies in front of the gate. Left where
# global placement put it, a gate follows its enable: on the top of release 1.1 u_east2.u_r's gate stood 186 um from its
# registers' median, with six cell levels and 229 ps below it.
proc place_clock_gates {} {
    set moved 0
    set far 0
    set far_distance [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach {inst branch} [level_clock_gates] {
        set sinks [lindex $branch 0]
        if {![llength $sinks]} {
            continue
        }
        lassign [sink_points $sinks] xs ys
        set master [$inst getMaster]
        lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
        set x [expr {round([median $xs])}]
        set y [expr {round([median $ys])}]
        if {abs($x - $gate_x) + abs($y - $gate_y) > $far_distance} {
            incr far
        }
        # the level's plan may size the gate by its registers, where the tree may not resize it
        if {[info exists ::level_gate_cells]} {
            foreach {most cell} $::level_gate_cells {
                if {[llength $sinks] <= $most} {
                    break
                }
            }
            if {$cell ne "" && $cell ne [$master getName]} {
                set master [[ord::get_db] findMaster $cell]
                if {$master eq "NULL"} {
                    error "no clock gate cell $cell"
                }
                $inst swapMaster $master
            }
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        incr moved
    }
    flow_note "place: $moved clock gates to their registers' median point, $far of them more than 10 um away"
}

# the placement's model of the tree to come, from the physical plan's figures: each gate's clock is advanced by the
# planned branch below it (the gate's delay and the tree levels that its registers need), and the setup uncertainty takes
# the tree's planned skew on top of the constraints' own. The registers stay at the ideal edge, as port budgets count from
# it before the tree. The gate of a generated clock is left out: its clock is the source of that clock.
proc one_pin {name} {
    set pins [get_pins $name]
    if {[llength $pins] != 1} {
        error "the tree model found [llength $pins] pins for $name"
    }
    return $pins
}

proc apply_tree_model {} {
    set modelled 0
    foreach {inst branch} [level_clock_gates] {
        if {[lsearch -glob $::level_generated_clock_gates [$inst getName]] >= 0} {
            continue
        }
        set count [llength [lindex $branch 0]]
        foreach {most advance} $::level_plan_gate_advance {
            if {$count <= $most} {
                break
            }
        }
        # an ideal clock's latency on a pin passes on to the pins behind it, so the registers are held at the edge
        set_clock_latency -$advance [one_pin [$inst getName]/CLK]
        foreach sink [lindex $branch 0] {
            if {![string match ICG* [[[$sink getInst] getMaster] getName]]} {
                set_clock_latency 0 [one_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]]
            }
        }
        incr modelled
    }
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup $::level_plan_setup_uncertainty $clock
    }
    flow_note "place: $modelled clock gates advanced by their planned branches, setup uncertainty $::level_plan_setup_uncertainty ps"
}

# the reference register of each clock's port budgets as the constraints name it on this stage's parasitics, with its
# arrival and the registers' mean arrival at each corner (ps), to set beside the register that sign-off's reading names
proc report_port_references {path} {
    set file [open $path w]
    puts $file [format "%-8s %-8s %-64s %9s %9s" clock corner reference arrival mean]
    foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
        set found [at_mean_arrival $clock]
        if {[lsearch $found -reference_pin] < 0} {
            error "no reference register for the port budgets of $clock"
        }
        set name [get_full_name [lindex $found [expr {[lsearch $found -reference_pin] + 1}]]]
        foreach corner [dict keys $::corners] {
            puts $file [format "%-8s %-8s %-64s %9.1f %9.1f" $clock $corner $name [gate_pin_arrival $name $corner] \
                [mean_clock_arrival $clock $corner]]
        }
    }
    close $file
}

# the tree builder moves clock gates towards their enables' logic: in run top 38 it took u_east2.u_r's gate 109 um off
# its registers' median, with six levels and 340 ps below it. While the tree is built the gates are held FIRM, so that
# they stay where the rule put them, and PLACED again after it.
proc hold_clock_gates {status} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus $status
            incr count
        }
    }
    return $count
}
