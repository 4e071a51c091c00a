set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# overfull gcells of the global route, gathered into bins of 1% of the die's width and drawn as a region of this session alone
set options {{Layers/* false} {Nets/* false} {Instances/Physical/* false}}
if {$::env(PICTURE_CONGESTION) ne ""} {
    set block [ord::get_db_block]
    set bin [expr {[[$block getDieArea] dx] / 100}]
    set report [open $::env(PICTURE_CONGESTION)]
    set units [$block getDbUnitsPerMicron]
    set bins {}
    foreach {match x y} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\)} [read $report]] {
        dict set bins [expr {int($x * $units / $bin)}],[expr {int($y * $units / $bin)}] 1
    }
    close $report
    set region [odb::dbRegion_create $block congestion]
    foreach key [dict keys $bins] {
        lassign [split $key ,] column row
        odb::dbBox_create $region [expr {$column * $bin}] [expr {$row * $bin}] [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}]
    }
    lappend options {Instances/StdCells/* false} {Misc/Regions true}
}

# layers named in PICTURE_LAYERS are drawn alone, supply wires included, over the blocks' outlines
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) ne ""} {
    lappend options {Instances/StdCells/* false} {Nets/* true}
    foreach layer $::env(PICTURE_LAYERS) {
        lappend options [list Layers/$layer true]
    }
}

# with PICTURE_CLOCK set, the clock nets alone are drawn on every layer, over the cells
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) ne ""} {
    lappend options {Layers/* true} {Nets/* false} {Nets/Clock true}
}

# standard cells are drawn only from about 0.25 um a pixel, hence the width
save_image -width 1800 {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(PICTURE_PNG)
