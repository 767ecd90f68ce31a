source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners 9_eco

# Plain fillers in every gap of the rows: decaps carry M1 of their own, which can break
# spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and DEF come before extraction, which drops the router's patches.
save_stage 10_finish
write_def $build/10_finish.def
write_verilog $build/10_finish.v

# Timing on extracted wires. A layout that the router left with markers still gets its
# timing read: the faults are warned of here and counted at detailed routing.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build/10_finish.spef
read_spef $build/10_finish.spef
report_clock_arrivals clk
report_clock_arrivals ring_clk
report_wire_length -summary -detailed_route
report_corners
