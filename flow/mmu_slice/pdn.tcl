add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, and the slice's supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAMs' own M4 supply bars take M5 straps at a quarter of the core's pitch, which few signals need over the row,
# and these join the M6 pairs that cross the row
define_pdn_grid -name ways -voltage_domains CORE -macro -cells $level_sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ways -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid ways -layers {M4 M5}
add_pdn_connect -grid ways -layers {M5 M6}

# M6 over the SRAM column is left to the W and R datapaths but for one strap pair in every level_sram_strap_step:
# fed only down their M5 straps from the row's top, the SRAMs dropped 33% of VDD at sign-off (run L16)
# temporary obstructions keep the other pairs off the column, and leave a gap of 3 um around each pair that crosses
set units [[ord::get_db_block] getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
lassign $level_sram_column column_x0 column_y0 column_x1 column_y1
set keepouts {}
set lower $column_y0
for {set pair 0} {$core_y0 + 0.513 + $pair * 5.4 + 2.0 < $column_y1} {incr pair} {
    set centre [expr {$core_y0 + 0.513 + 0.336 + $pair * 5.4}]
    if {$pair % $level_sram_strap_step || $centre - 1.5 < $column_y0} {
        continue
    }
    lappend keepouts [odb::dbObstruction_create [ord::get_db_block] $m6 [expr {round($column_x0 * $units)}] \
        [expr {round($lower * $units)}] [expr {round($column_x1 * $units)}] [expr {round(($centre - 1.5) * $units)}]]
    set lower [expr {$centre + 1.5}]
}
lappend keepouts [odb::dbObstruction_create [ord::get_db_block] $m6 [expr {round($column_x0 * $units)}] \
    [expr {round($lower * $units)}] [expr {round($column_x1 * $units)}] [expr {round($column_y1 * $units)}]]
flow_note "power grid: [expr {[llength $keepouts] - 1}] M6 strap pairs cross the SRAM column"
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
