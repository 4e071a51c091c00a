source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/report.tcl

set stage $::env(FLOW_STAGE)
set synthesis_list $build_dir/synth/cell_masters.txt
if {[info exists ::env(FLOW_CELLS_SYNTHESIS)]} {
    set synthesis_list $::env(FLOW_CELLS_SYNTHESIS)
}

# the synthesized netlist, or a stage's database
if {$stage eq "synth"} {
    read_verilog $build_dir/synth/netlist.v
    link_design $level
    set file [open $synthesis_list w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $file "[$inst getName] [[$inst getMaster] getName]"
    }
    close $file
} else {
    set input $build_dir/$stage/$stage.odb
    if {[info exists ::env(FLOW_CELLS_INPUT)]} {
        set input $::env(FLOW_CELLS_INPUT)
    }
    if {[file extension $input] eq ".def"} {
        read_def $input
    } else {
        read_db $input
    }
}
set block [ord::get_db_block]

# synthesis' master of every instance
if {![file exists $synthesis_list]} {
    error "no list of the synthesized instances in $synthesis_list: classify the synth stage first"
}
set synthesis {}
set file [open $synthesis_list]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
        error "$synthesis_list: '$line' is not an instance and its master"
    }
    dict set synthesis $name $master
}
close $file

# names given by the layout tool's own commands
set named_classes {
    {^(input|output)\d+$} port_buffer
    {^clkbuf_} clock_tree
    {^(fanout|load_slew|wire|max_length)\d+$} repair_buffer
    {^rebuffer\d+$} setup_buffer
    {^remap\d+$} setup_gate
    {^hold\d+$} hold_buffer
}
set physical_classes {
    {^TAP_TAPCELL_ROW_} CORE_WELLTAP tap
    {^PHY_EDGE_ROW_} CORE_WELLTAP endcap
    {^FILLER_} CORE_SPACER filler
}

# the input and output pin of a cell with one of each, or nothing
proc repeater_pins {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return {}
    }
    return [list [lindex $inputs 0] [lindex $outputs 0]]
}

# a repeater that the flow's scripts placed in front of a macro's or slice's clk pin, alone or in a chain
proc drives_block_clock {inst} {
    set pins [repeater_pins $inst]
    if {![llength $pins] || [dict exists $::synthesis [$inst getName]]} {
        return 0
    }
    set net [[lindex $pins 1] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set master [[$load getInst] getMaster]
        if {[$master isBlock] && [[$load getMTerm] getName] eq "clk"} {
            return 1
        }
        if {![$master isBlock] && [drives_block_clock [$load getInst]]} {
            return 1
        }
    }
    return 0
}

# an input fed by a slice's output pin, directly or through repeaters that later repairs put in between
proc driven_by_block {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        set pins [repeater_pins $inst]
        if {[llength $pins] && ![dict exists $::synthesis [$inst getName]] && [driven_by_block [lindex $pins 0]]} {
            return 1
        }
    }
    return 0
}

# classify every instance
set counts {}
set resized {}
set unclassified {}
set found {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set type [[$inst getMaster] getType]
    set class ""

    foreach {pattern physical_type physical_class} $physical_classes {
        if {$type eq $physical_type && [regexp $pattern $name]} {
            set class $physical_class
            break
        }
    }

    if {$class eq "" && [dict exists $synthesis $name]} {
        set original [dict get $synthesis $name]
        dict set found $name 1
        if {$original in $level_macros} {
            set class sram
        } elseif {$original in [dict keys $level_blocks]} {
            set class partition
        } elseif {[string match ICG* $original]} {
            set class clock_gate
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $original]} {
            set class register
        } elseif {[string match TIE* $original]} {
            set class tie
        } else {
            set class logic
        }
        # the scan flip-flop swapped in at the floorplan is the same register, not a resize
        regsub {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $original {SDFHx\1_ASAP7_75t_\2} scan_twin
        if {$master ne $original && $master ne $scan_twin} {
            dict incr resized $class
        }
    }

    if {$class eq ""} {
        foreach {pattern named_class} $named_classes {
            if {[regexp $pattern $name]} {
                set class $named_class
                break
            }
        }
    }

    # the flow's own repeaters carry names of its scripts' choosing, so they are told by what they connect
    if {$class eq "" && [llength [repeater_pins $inst]]} {
        lassign [repeater_pins $inst] input output
        if {[drives_block_clock $inst]} {
            set class clock_pin_buffer
        } elseif {[$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
            set class port_buffer
        } elseif {[driven_by_block $input]} {
            set class partition_pin_buffer
        }
    }

    if {$class eq ""} {
        set class unclassified
        lappend unclassified "$name ($master)"
    }
    dict incr counts $class
}
set removed [expr {[dict size $synthesis] - [dict size $found]}]

# one line per class
set kinds {
    sram macro partition macro
    register cell clock_gate cell tie cell logic cell setup_gate cell
    port_buffer cell partition_pin_buffer cell clock_tree cell clock_pin_buffer cell
    repair_buffer cell setup_buffer cell hold_buffer cell
    tap physical endcap physical filler physical
    unclassified none
}
set synthesis_classes {sram partition register clock_gate tie logic}
set out $build_dir/$stage/cell_classes.txt
if {[info exists ::env(FLOW_CELLS_OUT)]} {
    set out $::env(FLOW_CELLS_OUT)
}
set file [open $out w]
puts $file "level $level"
puts $file "stage $stage"
dict for {class kind} $kinds {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set changed -
    if {$class in $synthesis_classes} {
        set changed [expr {[dict exists $resized $class] ? [dict get $resized $class] : 0}]
    }
    puts $file [format "class %-20s %-8s %7d %7s" $class $kind $count $changed]
}
puts $file "removed $removed"
close $file

set cells 0
dict for {class kind} $kinds {
    if {$kind eq "cell" && [dict exists $counts $class]} {
        incr cells [dict get $counts $class]
    }
}
flow_note "cells: $stage: [llength [$block getInsts]] instances, $cells standard cells of function,\
    [expr {[dict exists $counts sram] ? [dict get $counts sram] : 0}] SRAMs, $removed of synthesis removed,\
    [llength $unclassified] unclassified, written to $out"

# a naming that no rule knows must never pass unseen
if {[llength $unclassified]} {
    foreach entry [lrange $unclassified 0 9] {
        puts "unclassified: $entry"
    }
    error "[llength $unclassified] unclassified instances in $stage"
}
