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

# each spare group as one box of a region of this session alone, over the macros
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x0 y0 x1 y1
            dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![dict size $groups]} {
    error "picture: no spare cell in $::env(PICTURE_DEF)"
}
set region [odb::dbRegion_create $block spare_groups]
# a group is one row high, so its box is drawn three rows tall to be seen at the die's scale
set grow [expr {[[lindex [$block getRows] 0] getSite] eq "NULL" ? 0 : [[[lindex [$block getRows] 0] getSite] getHeight]}]
dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 [expr {$y0 - $grow}] $x1 [expr {$y1 + $grow}]
}
set options {{Layers/* false} {Nets/* false} {Instances/Physical/* false} {Instances/StdCells/* false} {Misc/Regions true}}
save_image -width $::env(PICTURE_WIDTH) {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(PICTURE_PNG)
puts "picture: [dict size $groups] spare groups marked"
