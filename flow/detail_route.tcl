source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners 8_global_route

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/9_route_drc.rpt -droute_time_limit $route_time_limit

set antennas [check_antennas]
puts "antenna violations after detailed route: $antennas"

report_wire_length -summary -detailed_route
save_stage 9_detail_route
