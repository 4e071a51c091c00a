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

# the SRAMs' own M4 supply bars take the M5 straps that cross them
define_pdn_grid -name ways -voltage_domains CORE -macro -cells $level_sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid ways -layers {M4 M5}

# M6 over the SRAM column is left to the W and R datapaths: a temporary obstruction keeps the straps off it
set units [[ord::get_db_block] getDbUnitsPerMicron]
set m6_keepout [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M6] \
    {*}[lmap value $level_sram_column { expr {round($value * $units)} }]]
pdngen
odb::dbObstruction_destroy $m6_keepout
