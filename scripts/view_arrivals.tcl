# Clock-to-output times of one level at one corner, from its hand-off netlist and parasitics,
# under the constraints that its timing views are written from
source flow/platform.tcl
source flow/macro_views.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set views build/$level/views
set report_file $::env(REPORT)
file delete $report_file

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef [macro_views $level lef] { read_lef $lef }
foreach lib [cell_libs $corner] { read_liberty $lib }
foreach lib [macro_views $level lib_$corner] { read_liberty $lib }
read_verilog $views/$level.v
with_output_to_variable link_text { link_design $level }
foreach line [split $link_text \n] {
    if {[regexp {WARNING} $line] && ![regexp {LEF master (FILLER|TAPCELL)\S* has no liberty cell} $line]} { error "link: $line" }
}
read_spef $views/${level}_$corner.spef

# The views' own constraints: no driving cell, the functional mode. Outputs carry no load
# of their own, so the times stand at the first load of the views' tables. Inputs get no
# delay, so only register paths reach the outputs, and the derates go, since the views hold
# underated times for the reading level to derate.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_load 0 [all_outputs]
foreach clock [all_clocks] { unset_input_delay -clock $clock [all_inputs] }
unset_timing_derate
read_spef $views/${level}_$corner.spef

set lines {}
foreach port [get_ports -filter "direction == output"] {
    set times [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set value [get_property $port $property]
        expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.2f $value] : "-"}
    }]
    lappend lines "[get_full_name $port] [join $times { }]"
}
set channel [open $report_file.new w]
puts $channel "# port, arrival max rise, max fall, min rise, min fall (ps): $level at $corner"
puts $channel [join [lsort $lines] \n]
close $channel
file rename -force $report_file.new $report_file
puts "view_arrivals: $level $corner [llength $lines] outputs"
