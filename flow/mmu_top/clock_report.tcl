proc dbu_of {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# the clock source above a net, through buffers and inverters: the port's name, or the gate or cell where the walk stopped
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set net [$input getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# nets of the tree that drive register clock pins straight from the clk port, each with the places of its register pins
# and of its driver: {net {{x y} ...} x y ...}
proc ungated_leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
                lappend registers [pin_centre $iterm]
            }
        }
        if {![llength $registers] || $driver eq "" || ![regexp {^(BUF|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[clock_source $net] ne "clk"} {
            continue
        }
        lappend leaves $net $registers {*}[pin_centre $driver]
    }
    return $leaves
}

# clock arrival of a pin at one corner, the mean of early and late, relative to the clock's edge
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# the target of each slice's clk pin at SS: the registers' mean arrival less the slice's own insertion delay
proc slice_clock_target {} {
    set insertion_file [file dirname $::slice_views]/final/final.insertion.txt
    if {![file exists $insertion_file]} {
        error "no insertion delay of the slice in $insertion_file"
    }
    set slice_insertion [dict get [join [read_list $insertion_file]] slow]
    set register_mean [mean_clock_arrival clk slow]
    if {![string is double -strict $register_mean] || $register_mean <= $slice_insertion} {
        error "the registers' mean clock arrival '$register_mean' ps is not above the slice's insertion delay of $slice_insertion ps"
    }
    return [expr {$register_mean - $slice_insertion}]
}

# a clock buffer in front of a slice's clk pin, at the pin
proc delay_slice_clock {name buffer_name} {
    insert_buffer -buffer_cell $::level_slice_pin_buffer -load_pins [list $name/clk] \
        -location [pin_centre [[[ord::get_db_block] findInst $name] findITerm clk]] -buffer_name $buffer_name
}

# the early branches: each slice's clk pin and each SRAM's against the mean arrival at the top's own registers
proc report_clock_branches {path} {
    set block [ord::get_db_block]
    set file [open $path w]
    puts $file [format "%-24s %10s %10s %10s" pin slow fast typical]
    set means {}
    foreach corner {slow fast typical} {
        lappend means [mean_clock_arrival clk $corner]
    }
    puts $file [format "%-24s %10.1f %10.1f %10.1f" "registers (mean)" {*}$means]
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
        set pin $inst/clk
        set values {}
        foreach corner {slow fast typical} mean $means {
            set arrival [clock_arrival $pin $corner]
            lappend values [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}]
        }
        puts $file [format "%-24s %10s %10s %10s" $pin {*}$values]
    }
    close $file
    flow_note "clock: branches in $path"
}

# the repair leaves nets that case analysis holds constant as they are, and a long one from an INVx1 (test_mode into the reset
# gates) broke the slew limit after extraction: long constant nets get a driver of at least size 4 of the same cell
proc strengthen_constant_nets {length} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set changed 0
    foreach net [$block getNets] {
        set box [$net getTermBBox]
        if {[$net getSigType] ne "SIGNAL" || $box eq "NULL" || ([$box dx] + [$box dy]) < $length * $units} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[sta::pin_sim_logic_value [get_pins [$inst getName]/[[$driver getMTerm] getName]]] ni {0 1}} {
            continue
        }
        if {![regexp {^(INV|BUF)x(\d+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind size vt] || $size >= 4} {
            continue
        }
        set stronger [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$vt]
        if {$stronger ne "NULL" && [$inst swapMaster $stronger]} {
            incr changed
        }
    }
    flow_note "repair: $changed drivers of long constant nets made stronger"
}
