# clock plan: where the tree's root and its macro sinks stand, for the tree to come
# the slices' clk pins take an early branch each, and the SRAM clk pins hang on the register tree

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set root_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [list [microns [expr {([$root_box xMin] + [$root_box xMax]) / 2}]] [microns [$root_box yMin]]]
set file [open $build_dir/floorplan/clock_plan.txt w]
puts $file [format "%-24s %-10s %9s %9s %9s" sink branch x y distance]
puts $file [format "%-24s %-10s %9.2f %9.2f %9s" clk root {*}$root -]
foreach {names branch} [list $slices early [concat [list $directory] $leaves] registers] {
    foreach name $names {
        lassign [pin_centre [[$block findInst $name] findITerm clk]] x y
        set distance [expr {abs($x - [lindex $root 0]) + abs($y - [lindex $root 1])}]
        puts $file [format "%-24s %-10s %9.2f %9.2f %9.2f" $name/clk $branch $x $y $distance]
    }
}
close $file
