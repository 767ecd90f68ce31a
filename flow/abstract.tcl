source flow/common.tcl
set timing_view 1
load_stage 6_detail_place
file mkdir $build/abstract

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/abstract/${level}_$corner.lib

# The abstract blocks every layer that the slice uses, so the top crosses it on M7 alone.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
