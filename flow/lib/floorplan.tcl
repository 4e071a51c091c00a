source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

read_verilog $build_dir/synth/netlist.v
link_design $level
read_sdc $level_sdc

# synthesized area, which sizes the core: flip-flops count at the size of their scan twins, which are swapped in below
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# die, macros, keep-outs and pins by the level's own plan
source flow/$level/floorplan.tcl

# taps: the rows are cut around the macros first
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $level_macro_halo -halo_width_y $level_macro_halo

source flow/$level/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

swap_scan_flops $level_scan_exclude

# the floorplan's figures are the synthesized logic's, which sized the core, so they are read before the spare cells
report_stage floorplan

# spare cells for metal-only changes, placed and fixed before global placement
source flow/lib/spares.tcl
insert_spare_groups
set figures [area_figures]
flow_note [format "floorplan: utilization %.1f%% with the spare cells" [expr {100 * [dict get $figures utilization]}]]

write_db $build_dir/floorplan/floorplan.odb
write_def $build_dir/floorplan/floorplan.def
