# hold buffers of a stage's database by cause, and the hold that each class needs without them at FF
#
# A hold buffer is one that the layout tool's hold repair named hold<N>. Each is followed forward through further hold
# buffers to the pins that it feeds and back to the pin that drives the first of them; the class comes from these ends,
# in this order: chain link (a flip-flop's QN or a level input into an SI pin), slice input pin (the top's paths into a
# slice, from its ports too), level input (a port or its port buffer drives it), SRAM input, flip-flop data input (fed
# from inside the level), output (a port or its port buffer is fed), other. Then every hold buffer is taken out, the
# wires are estimated as placement estimates them, and the hold slack at FF of each pin that the buffers fed is read in
# the mode of FLOW_HOLD_SDC (the level's functional constraints when unset), on the clock tree as it stands.
#
# FLOW_HOLD_INPUT names the database, FLOW_HOLD_OUT the TSV file of buffers and pins.
source flow/$::env(FLOW_LEVEL)/setup.tcl

set input $::env(FLOW_HOLD_INPUT)
set output $::env(FLOW_HOLD_OUT)
set sdc [expr {[info exists ::env(FLOW_HOLD_SDC)] ? $::env(FLOW_HOLD_SDC) : $level_sdc}]
read_db $input
set block [ord::get_db_block]
set tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree
    }
}
if {!$tree} {
    error "$input has no clock tree buffer: the hold account reads a stage after the tree"
}
# port budgets count from the tree's mean arrival, as in every stage after the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
apply_layer_settings

proc is_hold_buffer {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

proc one_pin {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "hold buffer [$inst getName] has [llength $found] signal pins of direction $direction"
    }
    return [lindex $found 0]
}

# the pins (inst/pin or port name) that a hold buffer's output reaches through further hold buffers, and the buffers passed
proc hold_sinks {inst} {
    set net [[one_pin $inst out] getNet]
    set sinks {}
    set passed [list $inst]
    if {$net eq "NULL"} {
        return [list $sinks $passed]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            lassign [hold_sinks $load] more more_passed
            lappend sinks {*}$more
            lappend passed {*}$more_passed
        } else {
            lappend sinks [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks [list bterm $bterm]
    }
    return [list $sinks $passed]
}

# the pin that drives the first hold buffer of a chain of them
proc hold_source {inst} {
    set net [[one_pin $inst in] getNet]
    if {$net eq "NULL"} {
        return {none {}}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[is_hold_buffer $driver]} {
                return [hold_source $driver]
            }
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list bterm $bterm]
    }
    return {none {}}
}

proc pin_name {end} {
    lassign $end kind term
    if {$kind eq "bterm"} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc is_port_buffer {inst pattern} {
    return [regexp $pattern [$inst getName]]
}

proc sink_kind {end} {
    lassign $end kind term
    if {$kind eq "bterm"} {
        return output
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match fakeram* [$master getName]] ? "sram" : "slice"}]
    }
    if {[is_port_buffer $inst {^output\d+$}]} {
        return output
    }
    if {$pin eq "SI"} {
        return si
    }
    if {[$master isSequential]} {
        return flop
    }
    return other
}

proc source_kind {source} {
    lassign $source kind term
    if {$kind eq "bterm"} {
        return input
    }
    if {$kind eq "none"} {
        return none
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[is_port_buffer $inst {^input\d+$}]} {
        return input
    }
    if {[$master isBlock]} {
        return [expr {[string match fakeram* [$master getName]] ? "sram" : "slice"}]
    }
    if {[[$term getMTerm] getName] eq "QN" && [string match SDFH* [$master getName]]} {
        return qn
    }
    return logic
}

proc hold_class {source_kind sink_kinds} {
    if {"si" in $sink_kinds && $source_kind in {qn input}} {
        return chain_link
    }
    if {"slice" in $sink_kinds} {
        return slice_input_pin
    }
    if {$source_kind eq "input"} {
        return level_input
    }
    if {"sram" in $sink_kinds} {
        return sram_input
    }
    if {"flop" in $sink_kinds || "si" in $sink_kinds} {
        return flop_data_input
    }
    if {"output" in $sink_kinds} {
        return output
    }
    return other
}

# the first hold buffer of each chain of them, its class and the pins it feeds
set heads {}
set buffers {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    lappend buffers $inst
    set net [[one_pin $inst in] getNet]
    set fed_by_hold 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
                set fed_by_hold 1
            }
        }
    }
    if {!$fed_by_hold} {
        lappend heads $inst
    }
}
if {![llength $buffers]} {
    error "$input holds no hold buffer"
}

set file [open $output w]
puts $file "# hold account of $input in the mode of $sdc"
puts $file "kind\tname\tclass\tsource\tbuffers\tmasters\tsinks (tree); pin\tname\tclass\tstart\tend\t-\tslack (pin); setup\tclass\tsource\tsinks\tcount (setup)"
set counted 0
set sink_pins {}
foreach head $heads {
    set source [hold_source $head]
    lassign [hold_sinks $head] sinks passed
    set passed [lsort -unique $passed]
    set kinds [lsort -unique [lmap sink $sinks { sink_kind $sink }]]
    set class [hold_class [source_kind $source] $kinds]
    set masters [lmap inst $passed { [$inst getMaster] getName }]
    incr counted [llength $passed]
    set names [lmap sink $sinks { pin_name $sink }]
    puts $file "tree\t[$head getName]\t$class\t[expr {[lindex $source 0] eq "none" ? "-" : [pin_name $source]}]\t[llength $passed]\t[join $masters ,]\t[join $names ,]"
    foreach sink $sinks {
        if {[lindex $sink 0] eq "iterm"} {
            dict set sink_pins [pin_name $sink] $class
        }
    }
}
if {$counted != [llength $buffers]} {
    error "hold account: the trees hold $counted buffers, the database [llength $buffers]"
}

# setup repair buffers (rebuffer<N>) by the class of the net that they repeat: each is followed through the flow's repeaters
# (port, repair, setup and hold buffers) back to the pin that drives the net and on to the pins that it feeds; a net
# between a port or a slice pin at one end and a port or a slice pin at the other, through repeaters alone, is a channel
proc is_repeater {inst} {
    return [regexp {^(rebuffer|input|output|fanout|load_slew|wire|max_length|hold)\d+$} [$inst getName]]
}

proc repeated_source {inst} {
    set net [[one_pin $inst in] getNet]
    if {$net eq "NULL"} {
        return none
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[is_repeater $driver]} {
                return [repeated_source $driver]
            }
            set master [$driver getMaster]
            if {[$master isBlock]} {
                return [expr {[string match fakeram* [$master getName]] ? "sram" : "slice"}]
            }
            return [expr {[$master isSequential] ? "register" : "logic"}]
        }
    }
    return [expr {[llength [$net getBTerms]] ? "port" : "none"}]
}

proc repeated_sinks {inst} {
    set net [[one_pin $inst out] getNet]
    set kinds {}
    if {$net eq "NULL"} {
        return $kinds
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_repeater $load]} {
            lappend kinds {*}[repeated_sinks $load]
            continue
        }
        set master [$load getMaster]
        if {[$master isBlock]} {
            lappend kinds [expr {[string match fakeram* [$master getName]] ? "sram" : "slice"}]
        } else {
            lappend kinds [expr {[$master isSequential] ? "register" : "logic"}]
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend kinds port
    }
    return [lsort -unique $kinds]
}

set setup_classes {}
foreach inst [$block getInsts] {
    if {![regexp {^rebuffer\d+$} [$inst getName]]} {
        continue
    }
    set source [repeated_source $inst]
    set sinks [repeated_sinks $inst]
    set source_edge [expr {$source in {port slice}}]
    set sink_edge [expr {[llength $sinks] && [llength [lmap kind $sinks { expr {$kind in {port slice} ? [continue] : $kind} }]] == 0}]
    if {$source_edge && $sink_edge} {
        set class channel
    } elseif {$source_edge} {
        set class from_boundary
    } elseif {$sink_edge || "port" in $sinks || "slice" in $sinks} {
        set class to_boundary
    } else {
        set class inside
    }
    dict incr setup_classes "$class\t$source\t[join $sinks ,]"
}
dict for {key count} $setup_classes {
    puts $file "setup\t$key\t$count"
}

# the hold that each fed pin needs without the buffers, at FF on placement estimates
remove_buffers $buffers
set left 0
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
        incr left
    }
}
if {$left} {
    error "hold account: $left hold buffers are still in the design after remove_buffers"
}
estimate_parasitics -placement
set missing 0
dict for {name class} $sink_pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        incr missing
        puts $file "pin\t$name\t$class\t-\t-\t-\tmissing"
        continue
    }
    # a register, SRAM or port pin ends a path; a gate's input, which ends none, is read on the worst path through it
    set paths [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        set paths [find_timing_paths -path_delay min -corner fast -through $pin -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        puts $file "pin\t$name\t$class\t-\t-\t-\tuntimed"
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $file [format "pin\t%s\t%s\t%s\t%s\t-\t%.2f" $name $class [get_full_name $start] [get_full_name $end] [get_property $path slack]]
}
close $file
if {$missing} {
    error "hold account: $missing fed pins are gone after the buffers were taken out"
}
puts "hold-account: [llength $buffers] hold buffers in [llength $heads] trees, [dict size $sink_pins] pins fed, written to $output"
