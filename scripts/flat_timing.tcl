# Flat timing of the top with the four slices linked in, one corner and one mode a session
source flow/platform.tcl
source flow/macro_views.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set top_netlist [setting TOP_NETLIST build/jujube_src/10_finish.v]
set top_spef [setting TOP_SPEF build/jujube_src/10_finish.spef]
set slice_netlist [setting SLICE_NETLIST build/src_slice/views/src_slice.v]
set slice_spef [setting SLICE_SPEF build/src_slice/views/src_slice_$corner.spef]
set top_sdc constraints/jujube_src_$mode.sdc
set slice_sdc constraints/src_slice_$mode.sdc
set report_file [setting REPORT build/flat/${mode}_$corner.rpt]
set instances {u_slice0 u_slice1 u_slice2 u_slice3}

# A report left from an earlier session must not stand for this one.
file delete $report_file
file mkdir [file dirname $report_file]
set lines {}
proc out {args} { lappend ::lines [join $args "  "] }
out "flat timing  mode $mode  corner $corner"
foreach {role file} [list top_netlist $top_netlist top_spef $top_spef slice_netlist $slice_netlist \
        slice_spef $slice_spef top_sdc $top_sdc slice_sdc $slice_sdc] {
    if {![file exists $file]} { error "$role $file does not exist" }
    out "read  $role  $file  [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}

proc ps {value} {
    if {$value eq "" || [string match -nocase *inf* $value]} { return - }
    format %.1f $value
}

# bits of a port grouped under its bus name, as rel_data[*]
proc bus_of {name} {
    if {[regsub {\[\d+\]$} $name {[*]} bus]} { return $bus }
    return $name
}

set start [clock milliseconds]

# libraries: the cells and the SRAM; the slice is timed from its netlist, never its Liberty
foreach lib [cell_libs $corner] { read_liberty $lib }
foreach lib [macro_views src_slice lib_$corner] { read_liberty $lib }
read_verilog $slice_netlist
read_verilog $top_netlist
set ::clock_tree_built 1

# budgets of the slice ports in this mode
# The slice's constraints are run in a second interpreter in which only the port delays do
# anything, so the budget of every port is read as the slice's own sessions set it.
set budget_reader [interp create]
$budget_reader eval {
    set delays {}
    proc get_ports {args} { lindex $args end }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc record {kind arguments} {
        foreach side {max min} {
            set at [lsearch -exact $arguments -$side]
            if {$at >= 0} { lappend ::delays [list $kind $side [lindex $arguments $at+1] [lindex $arguments end]] }
        }
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
    rename source real_source
    proc source {file} { if {[string match constraints/* $file]} { real_source $file } }
    proc unknown {args} { return "" }
}
$budget_reader eval [list source $slice_sdc]
set budget_rules [$budget_reader eval { set delays }]
interp delete $budget_reader
if {![llength $budget_rules]} { error "$slice_sdc sets no port delay" }

proc budget {name direction side} {
    set value -
    foreach rule $::budget_rules {
        lassign $rule kind rule_side delay patterns
        if {$kind ne $direction || $rule_side ne $side} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set value $delay }
        }
    }
    return $value
}

# The worst of a list of {slack label...} entries, or {} when none has a slack.
proc worst_of {entries} {
    set worst {}
    foreach entry $entries {
        if {[ps [lindex $entry 0]] eq "-"} continue
        if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} { set worst $entry }
    }
    return $worst
}

# logic value of the driver next to a pin: 0 or 1 where the mode holds it, else X
proc constant_value {pin} {
    foreach near [get_fanin -to $pin -pin_levels 1] {
        if {[get_full_name $near] eq [get_full_name $pin]} continue
        with_output_to_variable text { report_constant $near }
        if {[regexp -line {\s([01X])\s*$} $text -> value]} { return $value }
    }
    return X
}

# registers next to a level's ports, through buffers and inverters alone, as the flow finds them
proc port_registers {} {
    set found {}
    foreach port [get_ports *] {
        if {[llength [get_property $port clocks]]} continue
        set input [expr {[get_property $port direction] eq "input"}]
        set nets [get_nets -quiet -of_objects $port]
        for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                set side [expr {$input ? "input" : "output"}]
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
                    set cell [get_cells -of_objects $pin]
                    if {[get_property $cell is_sequential]} {
                        if {[get_property $pin name] in {D Q QN}} { dict set found [get_full_name $cell] 1 }
                        continue
                    }
                    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
                    set other [expr {$input ? "output" : "input"}]
                    foreach through [get_pins -of_objects $cell -filter "direction == $other"] {
                        lappend next {*}[get_nets -quiet -of_objects $through]
                    }
                }
            }
            set nets $next
        }
    }
    return [dict keys $found]
}

# rising-edge clock arrival at a clock pin, midway between early and late, with its clock
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[ps $early] eq "-" || [ps $late] eq "-"} { return {} }
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    list [join $clocks ,] [expr {($early + $late) / 2.0}]
}

proc statistics {times} {
    if {![llength $times]} { return "0  min -  max -  mean -" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    format "%d  min %.1f  max %.1f  mean %.1f" [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean
}

# Drivers without parasitics; an output pin on no net (an adder's unused carry, say) has
# nothing to annotate and is counted apart.
proc annotation {label} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated} $text -> missing] || ![regexp {Found (\d+) partially} $text -> partial]} {
        error "annotation of $label not understood: $text"
    }
    set open 0
    set wired {}
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            incr open
            continue
        }
        lappend wired $name
    }
    out "annotation  $label  unannotated [expr {$missing - $open}]  partial $partial  unconnected $open"
    foreach name [lrange $wired 0 19] { out "unannotated  $label  $name" }
}

# slice alone, with its own constraints and budgets
link_design src_slice
read_spef $slice_spef
annotation slice
read_sdc $slice_sdc
set_propagated_clock [all_clocks]

set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    dict set ports $name direction $direction
    dict set ports $name alone_setup [get_property $port slack_max]
    dict set ports $name alone_hold [get_property $port slack_min]
}

set slice_registers [port_registers]
set alone_times {}
foreach name $slice_registers {
    set pin [get_pins -quiet $name/CLK]
    if {![llength $pin]} continue
    set arrival [clock_arrival $pin]
    if {![llength $arrival]} { error "port register $name of the slice alone has no clock" }
    dict lappend alone_times [lindex $arrival 0] [lindex $arrival 1]
}
out "time  slice  [expr {([clock milliseconds] - $start) / 1000}] s"

# the top with the four slices flattened into it
set start [clock milliseconds]
link_design -hier jujube_src
read_spef $top_spef
foreach instance $instances { read_spef -path $instance $slice_spef }
annotation flat
read_sdc $top_sdc
set_propagated_clock [all_clocks]

with_output_to_variable text { report_worst_slack -max -digits 3 }
regexp {worst slack max (\S+)} $text -> wns
with_output_to_variable text { report_tns -max -digits 3 }
regexp {tns max (\S+)} $text -> tns
with_output_to_variable text { report_worst_slack -min -digits 3 }
regexp {worst slack min (\S+)} $text -> whs
with_output_to_variable text { report_tns -min -digits 3 }
regexp {tns min (\S+)} $text -> ths
foreach figure {wns tns whs ths} {
    if {![info exists $figure]} { error "$figure not found in the timer's report" }
}
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
out "overall  wns [ps $wns]  tns [ps $tns]  whs [ps $whs]  ths [ps $ths]  unconstrained $unconstrained"
foreach line [lrange [lsearch -all -inline -glob [split $text \n] "  *"] 0 49] {
    out "unconstrained  [string trim $line]"
}

# slack through every slice pin, instance by instance
set pins {}
foreach instance $instances {
    set found [get_pins -quiet $instance/*]
    if {![llength $found]} { error "no pins on $instance" }
    foreach pin $found {
        set name [get_property $pin name]
        if {![dict exists $ports $name]} { error "$instance pin $name is no port of the slice" }
        dict set pins $instance $name $pin
        dict set ports $name setup $instance [get_property $pin slack_max]
        dict set ports $name hold $instance [get_property $pin slack_min]
    }
}
foreach name [dict keys $ports] {
    foreach instance $instances {
        if {![dict exists $pins $instance $name]} { error "$instance has no pin $name" }
    }
}

# table by bus, the worst bit at the worst instance
set buses {}
dict for {name data} $ports { dict lappend buses [bus_of $name] $name }
out [format "%-4s  %-14s  %-6s  %4s  %10s  %10s  %11s  %10s  %8s  %-8s  %-14s  %12s  %8s  %-8s  %-14s" \
    # port dir bits budget_max budget_min alone_setup alone_hold setup instance bit spine_margin hold instance bit]
foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set direction [dict get $ports [lindex $bits 0] direction]
    set alone_setup [worst_of [lmap bit $bits { list [dict get $ports $bit alone_setup] $bit }]]
    set alone_hold [worst_of [lmap bit $bits { list [dict get $ports $bit alone_hold] $bit }]]
    set setup {}
    set hold {}
    foreach instance $instances {
        set instance_setup [worst_of [lmap bit $bits { list [dict get $ports $bit setup $instance] $instance $bit }]]
        set instance_hold [worst_of [lmap bit $bits { list [dict get $ports $bit hold $instance] $instance $bit }]]
        lappend setup $instance_setup
        lappend hold $instance_hold
        dict set by_instance $bus $instance [list [ps [lindex $instance_setup 0]] [ps [lindex $instance_hold 0]]]
    }
    set setup [worst_of [lsearch -all -inline -not $setup {}]]
    set hold [worst_of [lsearch -all -inline -not $hold {}]]
    set worst_bit [lindex [concat $setup $hold] 2]
    if {$worst_bit eq ""} { set worst_bit [lindex $bits 0] }
    set budget_max [budget $worst_bit $direction max]
    set budget_min [budget $worst_bit $direction min]
    # A clock pin's slack is that of every path its clock reaches, so it gets no port row.
    # Ports that this mode holds constant at every instance, and those with neither a budget
    # nor a path in the slice alone, have no timing in this mode.
    if {[llength [get_property [dict get $pins [lindex $instances 0] [lindex $bits 0]] clocks]]} {
        out "untimed  $bus  $direction  clock pin"
        continue
    }
    if {![llength $setup] && ![llength $hold]} {
        set values [lsort -unique [lmap instance $instances { constant_value [dict get $pins $instance [lindex $bits 0]] }]]
        if {[llength $values] == 1 && $values ne "X"} {
            out "untimed  $bus  $direction  constant $values in this mode"
            continue
        }
    }
    if {$budget_max eq "-" && ![llength $alone_setup] && ![llength $alone_hold]} {
        out "untimed  $bus  $direction  no budget and no path in the slice alone"
        continue
    }
    # How much of its budget the top leaves over at the worst bit, taken as the flat slack less
    # the slice's own at that bit; clock skew between the two levels falls into it.
    set margin -
    if {[llength $setup] && $budget_max ne "-"} {
        set alone_bit [dict get $ports [lindex $setup 2] alone_setup]
        if {[ps $alone_bit] ne "-"} { set margin [ps [expr {[lindex $setup 0] - $alone_bit}]] }
    }
    set setup [expr {[llength $setup] ? [list [ps [lindex $setup 0]] {*}[lrange $setup 1 2]] : {- - -}}]
    set hold [expr {[llength $hold] ? [list [ps [lindex $hold 0]] {*}[lrange $hold 1 2]] : {- - -}}]
    out [format "%-4s  %-14s  %-6s  %4d  %10s  %10s  %11s  %10s  %8s  %-8s  %-14s  %12s  %8s  %-8s  %-14s" \
        port $bus $direction [llength $bits] $budget_max $budget_min \
        [ps [lindex $alone_setup 0]] [ps [lindex $alone_hold 0]] {*}$setup $margin {*}$hold]
}

# worst setup and hold of each bus at each instance
foreach bus [lsort [dict keys $by_instance]] {
    set cells {}
    foreach instance $instances { lappend cells $instance {*}[dict get $by_instance $bus $instance] }
    out [format "%-8s  %-14s  %s" instance $bus [join $cells "  "]]
}

# clock arrival at the slices' port registers and at the spine registers that they talk to
foreach {clock times} $alone_times {
    out "clock  alone  $clock  port_registers [statistics $times]"
}
foreach instance $instances {
    set slice_times {}
    foreach name $slice_registers {
        set pin [get_pins -quiet $instance/$name/CLK]
        if {![llength $pin]} continue
        set arrival [clock_arrival $pin]
        if {![llength $arrival]} { error "port register $instance/$name has no clock: the clocks stop at the slice" }
        dict lappend slice_times [lindex $arrival 0] [lindex $arrival 1]
    }
    set spine {}
    dict for {name pin} [dict get $pins $instance] {
        if {[llength [get_property $pin clocks]]} continue
        if {[dict get $ports $name direction] eq "input"} {
            set ends [get_fanin -to $pin -startpoints_only]
        } else {
            set ends [get_fanout -from $pin -endpoints_only]
        }
        foreach end $ends {
            set end_name [get_full_name $end]
            if {[regexp {^u_slice\d+/} $end_name] || ![regexp {^(.+)/[^/]+$} $end_name -> register]} continue
            dict set spine $register 1
        }
    }
    set spine_times {}
    foreach register [dict keys $spine] {
        set cell [get_cells [string map {[ \\[ ] \\]} $register]]
        if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {![llength $pin]} continue
        set arrival [clock_arrival $pin]
        if {[llength $arrival]} { dict lappend spine_times [lindex $arrival 0] [lindex $arrival 1] }
    }
    set clock_pin [dict get $pins $instance clk]
    out "clock  $instance  clk_pin [ps [lindex [clock_arrival $clock_pin] 1]]"
    foreach clock [lsort -unique [concat [dict keys $slice_times] [dict keys $spine_times]]] {
        set inside [expr {[dict exists $slice_times $clock] ? [dict get $slice_times $clock] : {}}]
        set outside [expr {[dict exists $spine_times $clock] ? [dict get $spine_times $clock] : {}}]
        out "clock  $instance  $clock  port_registers [statistics $inside]  spine_registers [statistics $outside]"
    }
}
out "time  flat  [expr {([clock milliseconds] - $start) / 1000}] s"
out "end  $mode  $corner"

set channel [open $report_file.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $report_file.new $report_file
puts [join $lines \n]
