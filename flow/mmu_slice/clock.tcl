set block [ord::get_db_block]
set db [ord::get_db]

# the RTL's clock gates take the LVT twin of the same drive
foreach inst [$block getInsts] {
    if {[regexp {^ICGx(\d+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> drive]} {
        $inst swapMaster [$db findMaster ICGx${drive}_ASAP7_75t_L]
    }
}

# the tree builder would give the way SRAMs a macro tree of their own, clocked well ahead of the registers,
# so their clock pins leave the net while the tree is built
set sram_clocks [disconnect_clock_pins $level_sram_master]

# buffers only, so that every net of the tree carries the clock upright
set clock_buffers [lsearch -all -inline -glob $clock_cells BUF*]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -no_inverters \
    -max_skew $level_clock_max_skew -max_slew $level_clock_max_slew

# each SRAM clock pin hangs on the register tree beside the leaf whose driver stands nearest it, so it is clocked with the
# registers around it; its 25 fF would slow that leaf's edges past the slew limit, so it gets a twin of the leaf's buffer
# the leaves are found from the clock port through the tree's buffers, and gated branches are left out
set leaves {}
set nets [list [[$block findBTerm $level_clock] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[lsearch -exact $clock_buffers [$master getName]] >= 0} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match *DF* [$master getName]]} {
            incr registers
        }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
        lappend leaves $net [$driver getInst]
    }
}
set index 0
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach {net driver} $leaves {
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells sram_clock_buffer_$index]
    flow_note [format "clock: %s/clk on %s, beside %s %.1f um away" [[$pin getInst] getName] [$buffer getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}
