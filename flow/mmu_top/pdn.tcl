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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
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

# M6 over the SRAM row, and one strap pitch beside it, is left to the channels that cross it: a temporary obstruction keeps the straps off it
lassign $sram_row row_x0 row_y0 row_x1 row_y1
set m6_keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
    [dbu [expr {$row_x0 - 5.4}]] [dbu $row_y0] [dbu [expr {$row_x1 + 5.4}]] [dbu $row_y1]]
pdngen
odb::dbObstruction_destroy $m6_keepout
