set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the eco's cells, drawn as a region of this session alone over the layout
set file [open $::env(PICTURE_MARK)]
set names [split [string trim [read $file]] "\n"]
close $file
set region [odb::dbRegion_create $block eco_cells]
set xs {}
set ys {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set options {{Layers/* false} {Nets/* false} {Instances/Physical/* false} {Instances/StdCells/* false} {Misc/Regions true}}
set display [concat {*}[lmap option $options { list -display_option $option }]]

# the whole die, then the changed region: the middle 90% of the cells in each direction, with a margin of 10 um, since
# the buffers beside far start drivers would stretch it over the die
save_image -width 1200 {*}$display $::env(PICTURE_PNG)
proc percentile {values share} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
set margin [expr {10 * $units}]
set area [list [expr {double([percentile $xs 0.05] - $margin) / $units}] [expr {double([percentile $ys 0.05] - $margin) / $units}] \
    [expr {double([percentile $xs 0.95] + $margin) / $units}] [expr {double([percentile $ys 0.95] + $margin) / $units}]]
save_image -width 1200 -area $area {*}$display $::env(PICTURE_ZOOM_PNG)
puts "picture: [llength $names] cells marked, changed region [format {%.1f %.1f %.1f %.1f} {*}$area] um"
