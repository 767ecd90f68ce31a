# Clock arrival by clock on a routed level, at one corner, without derates
source flow/common.tcl
set mode $::env(MODE)
set report_file $::env(REPORT)
set ::clock_tree_built 1
read_timing_libraries
read_db $build/10_finish.odb
read_sdc $::env(SDC)
source $rc_script
read_spef $build/10_finish.spef
set_propagated_clock [all_clocks]

# The tree's own spread, so the on-chip variation derates come off. With them, early and
# late arrivals differ by 10% of the latency on top of it.
unset_timing_derate

set out [open $report_file w]
puts $out "clock arrival at $corner, mode $mode, level $level, routed wires from 10_finish.spef, no derates (ps)"

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq ""} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}

proc summary {pins} {
    set values [lsort -real [lmap pin $pins { arrival $pin }]]
    set count [llength $values]
    if {$count == 0} { return [list 0 - - - -] }
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set low [lindex $values 0]
    set high [lindex $values end]
    return [list $count [format %.1f $low] [format %.1f $high] [format %.1f [expr {$total / $count}]] \
        [format %.1f [expr {$high - $low}]]]
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} { return $pin }
    }
    foreach name {CLK clk} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne ""} { return $pin }
    }
    error "no clock pin on [get_full_name $cell]"
}

set row_format "%-34s %7s %8s %8s %8s %8s"
proc row {label values} {
    global out row_format
    puts $out [format $row_format $label {*}$values]
}

# registers of each clock, the SRAMs and clock gates apart
set srams [get_cells -hier -filter "ref_name == fakeram7_64x256"]
set gates [get_cells -hier -filter "ref_name =~ ICG*"]
set blocks [get_cells -hier -filter "ref_name == src_slice"]
set apart [lmap cell [concat $srams $gates $blocks] { get_full_name $cell }]
puts $out ""
puts $out [format $row_format "group" "pins" "min" "max" "mean" "spread"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops {}
    foreach pin [all_registers -clock_pins -clock $name] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell ni $apart} { lappend flops $pin }
    }
    if {[llength $flops] == 0} continue
    set flop_summary($name) [summary $flops]
    row "$name flops" $flop_summary($name)
    set worst [lindex [lsort -real -index 1 [lmap pin $flops { list [get_full_name $pin] [arrival $pin] }]] end]
    set first [lindex [lsort -real -index 1 [lmap pin $flops { list [get_full_name $pin] [arrival $pin] }]] 0]
    puts $out "    earliest [lindex $first 0], latest [lindex $worst 0]"
}

# SRAMs against the registers that drive their inputs and take their outputs
if {[llength $srams] > 0} {
    puts $out ""
    puts $out [format $row_format "SRAM" "pins" "min" "max" "mean" "spread"]
    foreach sram $srams {
        set name [get_full_name $sram]
        set inputs [get_pins $name/* -filter "direction == input && name != clk"]
        set outputs [get_pins $name/* -filter "direction == output"]
        set launch [get_fanin -to $inputs -startpoints_only -flat]
        set launch [lmap pin $launch { expr {[get_property $pin is_clock] ? $pin : [continue]} }]
        set capture {}
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            lappend capture [clock_pin $cell]
        }
        row "$name/clk" [summary [get_pins $name/clk]]
        row "  launching its inputs" [summary $launch]
        row "  taking its outputs" [summary [lsort -unique $capture]]
    }
}

# clock gates: their clock pin against the registers that drive the enable, and their output
if {[llength $gates] > 0} {
    set gate_in {}
    set gate_out {}
    set enable_launch {}
    set lead {}
    foreach gate $gates {
        set name [get_full_name $gate]
        set clock [arrival [get_pins $name/CLK]]
        lappend gate_in [get_pins $name/CLK]
        lappend gate_out [get_pins $name/GCLK]
        foreach pin [get_fanin -to [get_pins $name/ENA] -startpoints_only -flat] {
            if {![get_property $pin is_clock]} continue
            lappend enable_launch $pin
            lappend lead [expr {$clock - [arrival $pin]}]
        }
    }
    puts $out ""
    puts $out [format $row_format "clock gates ([llength $gates])" "pins" "min" "max" "mean" "spread"]
    row "gate clock pins" [summary $gate_in]
    row "gate outputs" [summary $gate_out]
    row "registers driving the enables" [summary [lsort -unique $enable_launch]]
    set lead [lsort -real $lead]
    puts $out [format "    gate clock pin less launching register: %.1f to %.1f" [lindex $lead 0] [lindex $lead end]]
}

# slices at the top: the arrival at each slice's clock pins, ahead of the slice's own tree
if {[llength $blocks] > 0} {
    puts $out ""
    puts $out [format $row_format "slice clock pins" "pins" "min" "max" "mean" "spread"]
    foreach block $blocks {
        foreach pin [get_pins [get_full_name $block]/* -filter "direction == input"] {
            if {[get_property $pin is_clock] && [get_property $pin arrival_max_rise] ne ""} {
                row [get_full_name $pin] [summary $pin]
            }
        }
    }
}

# A functional clock whose own flops spread more than the limit fails. In shift, scan_clk
# also reaches the ring's flops, which sit on the short ring_clk tree, so its spread is
# reported and left to the hold checks.
set limit [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : 50}]
set failed 0
puts $out ""
foreach name [array names flop_summary] {
    if {$mode ne "func"} continue
    set spread [lindex $flop_summary($name) 4]
    set verdict [expr {$spread <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts $out "$verdict  $name flops spread $spread ps against $limit"
    puts "clock_skew: $verdict  $level $name flops spread $spread ps against $limit"
}
close $out
puts "clock_skew: wrote $report_file"
if {$failed} { exit 1 }
