source flow/common.tcl
load_stage 3_scan

global_placement -timing_driven -density $placement_density
save_stage 4_global_place
