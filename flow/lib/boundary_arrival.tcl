# the top's earliest data arrival at each slice input pin at FF, against the slice registers' clock
#
# On the top's database of FLOW_BOUNDARY_INPUT, every hold buffer of the top (hold<N>) is taken out, since the top repairs
# its own side again once the slice's budgets change; the wires are estimated as placement estimates them. For each input
# pin of each slice, the early arrival at FF (rise and fall, the earlier) is read against the slice registers' mean clock
# arrival: the early and late arrival at the slice's clk pin, midway, plus the slice's own mean insertion delay at FF
# (FLOW_BOUNDARY_INSERTION, the fast line of the slice's insertion report). That difference is what the slice's minimum
# input delay stands for, since the slice's port budgets count from its registers' mean arrival. Pins held constant
# in the functional mode (scan enable, test mode) and the clock are left out. FLOW_BOUNDARY_OUT names the TSV file.
source flow/$::env(FLOW_LEVEL)/setup.tcl

set insertion_file $::env(FLOW_BOUNDARY_INSERTION)
set output $::env(FLOW_BOUNDARY_OUT)
set insertion ""
set file [open $insertion_file]
while {[gets $file line] >= 0} {
    if {[regexp {^fast\s+([-0-9.]+)$} [string trim $line] -> value]} {
        set insertion $value
    }
}
close $file
if {$insertion eq ""} {
    error "$insertion_file has no fast line"
}

# the mode's constraints: the level's functional ones, or those that FLOW_BOUNDARY_SDC names
if {[info exists ::env(FLOW_BOUNDARY_SDC)]} {
    set ::level_sdc $::env(FLOW_BOUNDARY_SDC)
}
read_tree_stage $::env(FLOW_BOUNDARY_INPUT)
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend buffers $inst
    }
}
if {[llength $buffers]} {
    remove_buffers $buffers
}
estimate_parasitics -placement

# early and late of one arrival line, for the rising edge of clk
proc arrivals {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
    set found {}
    foreach line [split $text "\n"] {
        if {![string match "(clk ^)*" [string trim $line]]} {
            continue
        }
        foreach {match edge early late} [regexp -all -inline {([rf]) ([-0-9.]+|---):([-0-9.]+|---)} $line] {
            if {$early ne "---"} {
                lappend found [list $early $late]
            }
        }
    }
    return $found
}

set out [open $output w]
puts $out "# earliest arrival at FF at the slice input pins of [file tail $::env(FLOW_BOUNDARY_INPUT)] in the mode of $::level_sdc, [llength $buffers] top hold buffers taken out; slice insertion at FF $insertion ps"
puts $out "pin\tearly_arrival_ps\tslice_register_clock_ps\tagainst_registers_ps"
set counted 0
set untimed 0
foreach slice [get_cells -filter "ref_name == mmu_slice" *] {
    set name [get_full_name $slice]
    set clock [arrivals [get_pins $name/clk]]
    if {[llength $clock] != 1} {
        error "$name/clk: [llength $clock] rising arrivals of clk at FF: $clock"
    }
    lassign [lindex $clock 0] clock_early clock_late
    set registers [expr {($clock_early + $clock_late) / 2 + $insertion}]
    foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
        set lib_pin [get_property $pin lib_pin_name]
        if {$lib_pin in {clk scan_en test_mode}} {
            continue
        }
        set found [arrivals $pin]
        if {![llength $found]} {
            incr untimed
            puts $out "[get_full_name $pin]\tuntimed\t-\t-"
            continue
        }
        set early [tcl::mathfunc::min {*}[lmap pair $found { lindex $pair 0 }]]
        puts $out [format "%s\t%.2f\t%.2f\t%.2f" [get_full_name $pin] $early $registers [expr {$early - $registers}]]
        incr counted
    }
}
close $out
puts "boundary-arrival: $counted slice input pins timed, $untimed untimed, written to $output"
