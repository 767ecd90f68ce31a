source flow/common.tcl
load_stage 1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed at its M6 pins from the top's M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply straps meet the core grid's M5
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
save_stage 2_grid
