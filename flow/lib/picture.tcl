set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# groups of the view to leave out, such as the supply nets and the upper layers that would cover the cells
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach group $::env(PICTURE_HIDE) {
        lappend options -display_option [list $group false]
    }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
