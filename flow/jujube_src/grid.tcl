source flow/common.tcl
load_stage 1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, M7 over the whole die, and the M8 and M9 mesh with pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_stripe -grid core -layer M7 {*}$m7_straps
add_pdn_stripe -grid core -layer M8 {*}$m8_straps
add_pdn_stripe -grid core -layer M9 {*}$m9_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 up get a wider cut pitch: the stock arrays break the kit's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 pins meet the M7 straps
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo $slice_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
save_stage 2_grid
