# Worst slack of one level, mode and corner from the hand-off views alone: the netlist, the
# kit's Liberty of the corner with the macros' views, and the parasitics. SDC names the
# constraints: the hand-off file, or with ROLE=source the project's own.
source flow/platform.tcl
source flow/macro_views.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(ROLE)
set sdc $::env(SDC)
set report_file $::env(REPORT)
set views build/$level/views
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

# The source constraints resolve their clock references on the routed tree, as when the
# hand-off file was written.
if {$role eq "source"} { set ::clock_tree_built 1 }
# A name that matches nothing only warns, unless a command then has no object at all.
set sdc_text ""
if {[catch { with_output_to_variable sdc_text { read_sdc $sdc } } message]} {
    append sdc_text "\nerror: read_sdc stopped: $message"
}
set unmatched [lsearch -all -inline -regexp [split $sdc_text \n] {(?i)not found|nothing|no such|error}]

# Loads set after the parasitics are timed right only once these are read again.
read_spef $views/${level}_$corner.spef

set figures {}
foreach {name side} {setup max hold min} {
    lappend figures $name [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}
foreach {name side} {setup_tns max hold_tns min} {
    with_output_to_variable text { report_tns -$side -digits 3 }
    if {![regexp {tns \S+ (\S+)} $text -> tns]} { error "no total negative slack in: $text" }
    lappend figures $name $tns
}

set channel [open $report_file.new w]
puts $channel "handoff_timing $level $mode $corner $role $sdc"
foreach {name value} $figures { puts $channel "$name $value" }
puts $channel "unmatched [llength $unmatched]"
foreach line $unmatched { puts $channel "unmatched_line $line" }
close $channel
file rename -force $report_file.new $report_file
puts "handoff_timing: $level $mode $corner $role [join $figures { }] unmatched [llength $unmatched]"
