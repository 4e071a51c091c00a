add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 to M7, and the mesh on M8 and M9 that the supply feeds at M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# the mesh pitch is 10.8 um: at 21.6 each slice's current, which sign-off draws at one node near its middle,
# ran up to 10 um along M8 to the nearest M9 strap and dropped 14.2 mV, over the top's 14 mV
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch $level_mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch $level_mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays above M6 break the kit's cut spacing, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# table SRAMs: their M4 supply bars take the M5 straps that cross them
define_pdn_grid -name tables -voltage_domains CORE -macro -cells $level_sram_master -halo [lrepeat 4 $level_macro_halo]
add_pdn_connect -grid tables -layers {M4 M5}

# slices: their M6 supply pins take the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mmu_slice -halo [lrepeat 4 $level_macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# M6 over the SRAM row, and one strap pitch beside it, is left to the channels that cross it, but for one strap pair in four:
# fed only along its M5 straps from the row's ends, the middle of the row dropped 35 mV at the cells and 100 mV at the SRAMs
# temporary obstructions keep the other straps off it; pairs stand at 0.513 um above the core's edge and every 5.4 um
lassign $sram_row row_x0 row_y0 row_x1 row_y1
set m6 [[ord::get_db_tech] findLayer M6]

# keep-outs between x0 and x1 over the row's height, which leave one strap pair in step
proc strap_keepouts {x0 x1 step} {
    lassign $::sram_row row_x0 row_y0 row_x1 row_y1
    set keepouts {}
    set lower $row_y0
    set first [expr {int(ceil(($row_y0 + 2.0 - $::core_y0 - 0.513) / 5.4))}]
    for {set pair $first} {$::core_y0 + 0.513 + $pair * 5.4 + 0.672 < $row_y1 - 2.0} {incr pair} {
        if {$pair % $step} {
            continue
        }
        set centre [expr {$::core_y0 + 0.513 + $pair * 5.4}]
        lappend keepouts [odb::dbObstruction_create $::block $::m6 [dbu $x0] [dbu $lower] [dbu $x1] [dbu [expr {$centre - 0.5}]]]
        set lower [expr {$centre + 0.384 + 0.5}]
    }
    lappend keepouts [odb::dbObstruction_create $::block $::m6 [dbu $x0] [dbu $lower] [dbu $x1] [dbu $row_y1]]
    return $keepouts
}

lassign $level_row_strap_margin west_margin east_margin
set keepouts [strap_keepouts [expr {$row_x0 - $west_margin}] [expr {$row_x1 + $east_margin}] $level_row_strap_step]
flow_note "power grid: [expr {[llength $keepouts] - 1}] M6 strap pairs cross the SRAM row"
# the west column's cells draw the densest current of the top, so where its own strap pairs are kept, they stand closer
if {$level_column_strap_step} {
    lappend keepouts {*}[strap_keepouts [expr {$row_x0 - $level_west_column - 1.0}] [expr {$row_x0 - $west_margin}] \
        $level_column_strap_step]
}
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
