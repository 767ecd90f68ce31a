source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners 7_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $routing_adjustment { set_global_routing_layer_adjustment $layers $share }
global_route -congestion_report_file $build/8_congestion.rpt -verbose

# The kit's LEF has no antenna rules, so this finds nothing unless the rules change.
set antennas [check_antennas]
puts "antenna violations after global route: $antennas"
if {$antennas} {
    repair_antennas "" -jumper_only
    set antennas [check_antennas]
    puts "antenna violations after repair: $antennas"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repairs on the global routes, then a whole new route: an incremental one after the
# repairs left many more gcell edges over capacity. Sign-off's extraction of the routed
# slice read slews up to 13% over what the flow's own read, so a fifth of each slew limit
# is kept in hand.
repair_design -slew_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build/8_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_arrivals clk
report_clock_arrivals ring_clk
report_wire_length -summary -global_route
report_corners
save_stage 8_global_route
