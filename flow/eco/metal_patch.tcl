source flow/mmu_top/setup.tcl
source flow/lib/report.tcl
source flow/eco/common.tcl
source $::env(ECO_METAL_CHANGE)

read_eco_start
set block [ord::get_db_block]

# the start's cells, fill included: a metal-only change keeps every one of them where it is
set start_cells [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $level_fill_cells ? [continue] : [$inst getName]} }]
set start_nets [lmap net [$block getNets] { $net getName }]
write_list $build_dir/patch/start_cells.txt $start_cells
write_list $build_dir/patch/start_nets.txt $start_nets
flow_note "eco: [llength $start_cells] cells in the start without fill, which stays as it is too"

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# an instance as the change names it: a netlist name, or {port NAME} for the cell that drives an output port
proc change_inst {reference} {
    set block [ord::get_db_block]
    if {[lindex $reference 0] eq "port" && [llength $reference] == 2} {
        set bterm [$block findBTerm [lindex $reference 1]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco: no port [lindex $reference 1] with a net"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        error "eco: nothing drives port [lindex $reference 1]"
    }
    set inst [$block findInst [db_name $reference]]
    if {$inst eq "NULL"} {
        error "eco: the start has no cell $reference"
    }
    return $inst
}

proc change_iterm {reference pin} {
    set iterm [[change_inst $reference] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $reference has no pin $pin"
    }
    return $iterm
}

# the tapped nets, each checked against the pin that the plan gives for it
set taps {}
foreach {key tap} $metal_taps {
    switch [lindex $tap 0] {
        net {
            lassign $tap - name reference pin
            set net [$block findNet $name]
            if {$net eq "NULL" || [[change_iterm $reference $pin] getNet] ne $net} {
                error "eco: net $name of $key is not on $reference/$pin"
            }
        }
        pin {
            lassign $tap - reference pin
            set net [[change_iterm $reference $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $reference/$pin of $key has no net"
            }
        }
        leaf {
            # a leaf of the tree that clocks INST/PIN, chosen per function below
            continue
        }
        default {
            error "eco: tap $key of unknown kind [lindex $tap 0]"
        }
    }
    dict set taps $key $net
}

# a clock leaf of the same clock and clock gate as a start register: the leaf nets of its tree whose sinks all meet hold
# at the fast corner by the given margin in the start, since a new sink moves the clock of every sink of the leaf and
# of the ports' registers behind it; the nearest one's driver to the taken flip-flop
proc clock_leaf {function key group} {
    set block [ord::get_db_block]
    lassign [dict get $::metal_taps $key] - reference pin margin
    set net [[change_iterm $reference $pin] getNet]
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
        error "eco: $reference/$pin is on [$net getName], which is no leaf of a tree"
    }
    lassign [inst_center [$block findInst spare_${group}_flop]] fx fy
    set best ""
    foreach leaf [$block getNets] {
        if {![regexp "^clknet_leaf_\\d+_[string map {\\ \\\\} $root]\$" [$leaf getName]]} {
            continue
        }
        set worst ""
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set sink [$iterm getInst]
            foreach data [$sink getITerms] {
                if {![$data isInputSignal] || [[$data getMTerm] getName] in {CLK SE SI} || [$data getNet] eq "NULL"} {
                    continue
                }
                set slack [get_property [get_pins [$sink getName]/[[$data getMTerm] getName]] slack_min]
                if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                }
            }
        }
        if {$driver eq "" || ($worst ne "" && $worst < $margin)} {
            continue
        }
        lassign [inst_center $driver] x y
        set distance [expr {(abs($x - $fx) + abs($y - $fy)) / 1000.0}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $leaf $distance $worst]
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of [$net getName]'s tree meets hold by $margin ps"
    }
    lassign $best leaf distance worst
    flow_note [format "eco: %s clocks its flip-flop from %s, %.1f um away, whose sinks meet hold by %.1f ps in the start" \
        $function [$leaf getName] $distance $worst]
    return $leaf
}

# a group is free for a function where every cell that it takes still has all its inputs on the group's tie nets
proc group_cells {group} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp "^spare_${group}_(\\w+)\$" [$inst getName] -> role]} {
            dict set cells $role $inst
        }
    }
    return $cells
}
proc role_free {group inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_${group}_low* [$net getName]]} {
                return 0
            }
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}
set groups [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp {^spare_(\d+)_flop$} [$inst getName] -> group] ? $group : [continue]}
}]]

proc near_point {patterns} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach pattern $patterns {
        if {[lindex $pattern 0] eq "port"} {
            set insts [list [change_inst $pattern]]
        } else {
            # a name without a star is a whole name, brackets and all
            if {[string first * $pattern] < 0} {
                set insts [list [change_inst $pattern]]
            } else {
                set insts [lmap inst [$block getInsts] { expr {[string match $pattern [plain_name [$inst getName]]] ? $inst : [continue]} }]
            }
        }
        if {![llength $insts]} {
            error "eco: no start cell matches $pattern"
        }
        foreach inst $insts {
            lassign [inst_center $inst] x y
            lappend xs [expr {$x / 1000.0}]
            lappend ys [expr {$y / 1000.0}]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# each function takes the nearest free group to the middle of the cells that it reads and drives
set taken {}
set function_group {}
foreach {function spec} $metal_functions {
    lassign [near_point [dict get $spec near]] x y
    set roles [dict keys [dict get $spec cells]]
    set best ""
    foreach group $groups {
        if {$group in [dict values $function_group]} {
            continue
        }
        set cells [group_cells $group]
        set free 1
        foreach role $roles {
            if {![dict exists $cells $role] || ![role_free $group [dict get $cells $role]]} {
                set free 0
                break
            }
        }
        if {!$free} {
            continue
        }
        lassign [inst_center [dict get $cells flop]] gx gy
        set distance [expr {abs($gx / 1000.0 - $x) + abs($gy / 1000.0 - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $group $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no free group for $function"
    }
    lassign $best group distance
    dict set function_group $function $group
    flow_note [format "eco: %s takes group %s, %.1f um from the middle of its cells (%.1f %.1f)" $function $group $distance $x $y]
}

# connections: a net key is the function's own net, low0 or low1 of its group, FUNCTION.KEY of an earlier function, or a
# tap; a function's own net is made by the one pin that drives it
set touched {}
set own {}
proc function_net {function group key} {
    set block [ord::get_db_block]
    if {$key in {low0 low1}} {
        return [$block findNet spare_${group}_$key]
    }
    if {[string first . $key] > 0} {
        lassign [split $key .] other name
        if {![dict exists $::own $other $name]} {
            error "eco: $function reads $key, which $other does not make"
        }
        return [dict get $::own $other $name]
    }
    if {[dict exists $::own $function $key]} {
        return [dict get $::own $function $key]
    }
    if {[dict exists $::taps $key]} {
        return [dict get $::taps $key]
    }
    if {[dict exists $::metal_taps $key] && [lindex [dict get $::metal_taps $key] 0] eq "leaf"} {
        return [dict get $::leaves $function $key]
    }
    set net [odb::dbNet_create $block eco_${function}_$key]
    if {$net eq "NULL"} {
        error "eco: a net named eco_${function}_$key is already in the start"
    }
    dict set ::own $function $key $net
    return $net
}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::touched [$net getName]
}

# the clock leaves, on the start's timing
set leaves {}
foreach {function spec} $metal_functions {
    dict for {role pins} [dict get $spec cells] {
        foreach {pin key} $pins {
            if {[dict exists $metal_taps $key] && [lindex [dict get $metal_taps $key] 0] eq "leaf"} {
                dict set leaves $function $key [clock_leaf $function $key [dict get $function_group $function]]
            }
        }
    }
}

global_route -start_incremental
set taken_cells {}
foreach {function spec} $metal_functions {
    set group [dict get $function_group $function]
    set cells [group_cells $group]
    # outputs first, so that every own net has its driver before the inputs read it
    foreach pass {output input} {
        dict for {role pins} [dict get $spec cells] {
            set inst [dict get $cells $role]
            $inst setDoNotTouch 0
            foreach {pin key} $pins {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "eco: [$inst getName] has no pin $pin"
                }
                set output [$iterm isOutputSignal]
                if {($pass eq "output") != $output} {
                    continue
                }
                if {$output && ([dict exists $::metal_taps $key] || $key in {low0 low1} || [string first . $key] > 0)} {
                    error "eco: [$inst getName]/$pin would drive $key, which has a driver"
                }
                move_pin $iterm [function_net $function $group $key]
            }
        }
    }
    foreach {reference pin key} [dict get $spec pins] {
        if {![dict exists $own $function $key]} {
            error "eco: $function moves $reference/$pin to $key, which it does not make"
        }
        move_pin [change_iterm $reference $pin] [dict get $own $function $key]
    }
    dict for {role pins} [dict get $spec cells] {
        set inst [dict get $cells $role]
        lappend taken_cells [list [$inst getName] $function $role [[$inst getMaster] getName]]
    }
}

# every own net has one driver and a load; the taken cells' free inputs stay on their ties
dict for {function nets} $own {
    dict for {key net} $nets {
        set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? 1 : [continue]} }]]
        set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
        if {$drivers != 1 || $loads < 1} {
            error "eco: net [$net getName] has $drivers drivers and $loads loads"
        }
    }
}

# the tie nets stay dont_touch for the cells that are still spares
foreach group [dict values $function_group] {
    foreach tie {low0 low1} {
        [$block findNet spare_${group}_$tie] setDoNotTouch 1
    }
}

# the changed nets' wires go, and the incremental route takes them again
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
write_list $build_dir/patch/touched_nets.txt $touched
write_list $build_dir/patch/taken_cells.txt $taken_cells
write_list $build_dir/patch/added_cells.txt {}
flow_note "eco: [llength $taken_cells] spare cells taken in [dict size $function_group] groups, [llength $touched] nets whose pins changed"
estimate_changed_nets $::env(ECO_START_SPEF) $start_nets $touched
report_stage patch
write_db $build_dir/patch/patch.odb
