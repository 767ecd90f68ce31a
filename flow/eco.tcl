source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners 9_detail_route

# Slew and load repairs on the extracted wires of the routed layout, which sign-off reads:
# the estimates that the earlier repairs used fell short of them by a few percent on some
# long nets. Hold is left alone here, since its margin would pad hundreds of endpoints.
# The SPEF keeps the coupling capacitance, which a direct load of the extraction leaves out.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build/9_eco_routed.spef
read_spef $build/9_eco_routed.spef
report_check_types -max_slew -max_capacitance -violators

# Sign-off holds the test-mode nets to the slew limits too, which the timer leaves out while
# case analysis holds them constant, so the repair runs without those constants.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_mode scan_en}]
}
set_mode func
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
detailed_placement
check_placement

# nets of every new, resized or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/9_eco_drc.rpt -droute_time_limit $route_time_limit

save_stage 9_eco
