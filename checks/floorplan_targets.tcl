set level $::env(CHECK_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set faults {}
set passes 0

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passes
    } else {
        lappend ::faults $text
        puts "FAIL: $text"
    }
}

# the flow's own settings: its plain assignments, without the kit that the file goes on to read
set settings [open flow/$level/setup.tcl]
foreach line [split [read $settings] "\n"] {
    if {[regexp {^set level_\w+ } $line]} {
        catch {eval $line}
    }
}
close $settings

# the specification's routing limits
set limits [open $::env(CHECK_LIMITS)]
regexp {top_layer\s*=\s*"(M\d+)"} [read $limits] -> top_layer
close $limits

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $level_macros {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::units}] }

# routing layers: the settings stay within the specification's top layer, and so does every pin
set layer_number [lindex [regexp -inline {\d+} $top_layer] 0]
expect {$level_max_layer eq $top_layer} "signal layers end at $level_max_layer, the specification's top layer is $top_layer"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set number [lindex [regexp -inline {\d+} [[$box getTechLayer] getName]] 0]
            if {$number > $layer_number} {
                expect 0 "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
            }
        }
    }
}

# utilization: own cells and SRAMs over the core, from the starting 52% with room left for the clock tree and hold
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" [expr {100 * $utilization}]]
expect {$level_utilization == 0.52} "starting utilization is set to $level_utilization, the target is 0.52"
expect {$utilization >= 0.50 && $utilization <= 0.60} [format "placed utilization %.1f%% lies outside 50%% to 60%%" [expr {100 * $utilization}]]

# SRAMs: four, upright or mirrored, side by side on one core edge, near the middle of the width
set srams [lmap inst $macros { expr {[[$inst getMaster] getName] eq $level_sram_master ? $inst : [continue]} }]
expect {[llength $srams] == 4} "[llength $srams] instances of $level_sram_master, four expected"
set lows {}
set lefts {}
set rights {}
foreach sram $srams {
    set box [$sram getBBox]
    expect {[$sram getOrient] in {R0 MY}} "[$sram getName] has orientation [$sram getOrient], not N or FN"
    lappend lows [$box yMin]
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
    # place_macro puts the pins on tracks, which can lift an SRAM by part of a row
    expect {abs([$box yMin] - [$core yMin]) < 0.27 * $units || abs([$box yMax] - [$core yMax]) < 0.27 * $units} "[$sram getName] is not against the south or north core edge"
}
if {[llength $srams]} {
    expect {[llength [lsort -unique $lows]] == 1} "the SRAMs do not stand side by side in one row"
    set middle [expr {([tcl::mathfunc::min {*}$lefts] + [tcl::mathfunc::max {*}$rights]) / 2.0}]
    set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
    expect {abs($middle - $core_middle) <= 0.15 * [$core dx]} "the SRAM group's middle is [format %.1f [um [expr {$middle - $core_middle}]]] um off the core's middle"
}

# keep-outs: no cell within the halo of an SRAM, and each pin channel carries a partial blockage
set halo [expr {round($level_macro_halo * $units) - 1}]
foreach sram $srams {
    set box [$sram getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            expect 0 "[$inst getName] lies within the halo of [$sram getName]"
            break
        }
    }
}
set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 60} {
        incr channels
    }
}
expect {$channels >= 3} "$channels partial blockages keep the SRAM pin channels open, three expected"

# pin sides
proc side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set wanted {s_axi_* west m_axi_* east walk_* east fill_* east sd_* east stat_* east clk north rst_n north scan_* north test_mode north}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern edge} $wanted {
        if {[string match $pattern $name]} {
            if {[side $bterm] ne $edge} {
                incr misplaced
                if {$misplaced <= 5} {
                    puts "  $name is on the [side $bterm] edge, wanted $edge"
                }
            }
            break
        }
    }
}
expect {$misplaced == 0} "$misplaced pins are off their edge"

# supply pins on the top signal layer
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    expect {[lsort -unique $layers] eq $top_layer} "supply [$net getName] has pins on [lsort -unique $layers], wanted $top_layer"
}

# scan: no plain flip-flop left, and each chain runs from its scan_in to its scan_out through buffers and flip-flops
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        set excluded 0
        foreach pattern $level_scan_exclude {
            if {[string match $pattern [$inst getName]]} { set excluded 1 }
        }
        if {!$excluded} { incr plain }
    }
}
expect {$plain == 0} "$plain flip-flops are not scan flip-flops"

# the next flip-flop of a chain, or its scan output, behind any buffers and inverters that repair put in;
# the search goes by depth, and a functional load never leads to a scan input
proc follow {net} {
    set queue [list $net]
    set port ""
    for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
        set next {}
        foreach net $queue {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { set port [$bterm getName] }
            }
        }
        set queue $next
    }
    return [list port $port]
}

set on_chains 0
set lengths {}
for {set index 0} {$index < $level_scan_chains} {incr index} {
    set chain [expr {$level_scan_first_chain + $index}]
    set port [$block findBTerm scan_in\[$chain\]]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= 1000000} {
        set next [follow $net]
        if {[lindex $next 0] eq "flop"} {
            incr length
            set net [[[lindex $next 1] findITerm QN] getNet]
        } else {
            set end [lindex $next 1]
            break
        }
    }
    expect {$end eq "scan_out\[$chain\]"} "chain $chain from scan_in\[$chain\] ends at '$end' after $length flip-flops"
    lappend lengths $length
    incr on_chains $length
}
# spare flip-flops (spare_*) stand off the chains by the plan; the spare-cell check holds them to it
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? 1 : [continue]} }]]
puts "chains $lengths, $scan_flops scan flip-flops"
expect {$on_chains == $scan_flops && $scan_flops > 0} "$on_chains flip-flops on the chains, $scan_flops scan flip-flops in the design"
if {[llength $lengths]} {
    expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 + [tcl::mathfunc::max {*}$lengths] / 100} "chain lengths $lengths differ by over 1%"
}

puts "floorplan targets of $level: $passes passed, [llength $faults] failed"
if {[llength $faults]} {
    exit 1
}
