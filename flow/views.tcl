# One corner a session: with several loaded, every view would get the slow clock-to-output.
source flow/common.tcl
set timing_view 1
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_finish"}]
load_stage $stage
set views $build/views
file mkdir $views

# Parasitics of the routed wires. With STAGE=8_global_route the views come from the global
# routes instead, so that the top can start before the slice is routed.
if {[string match *finish $stage]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/${level}_$corner.spef
    read_spef $views/${level}_$corner.spef
} else {
    estimate_parasitics -global_routing
}

report_clock_latency
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# The abstract blocks every layer that the slice uses, so the top crosses it on M7 alone.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_verilog $views/$level.v
    write_sdc $views/$level.sdc
}
