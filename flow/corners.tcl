# SS times setup and hold, FF hold; both are loaded in every stage from the clock tree on
set timing_corners {SS FF}

proc load_corners {stage} {
    global build rc_script dont_use level timing_corners supply_top
    uplevel #0 source flow/$level/route_settings.tcl
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [cell_libs $corner] { read_liberty -corner $corner $lib }
        foreach lib [macro_views $level lib_$corner] { read_liberty -corner $corner $lib }
    }
    read_db $build/$stage.odb
    source $rc_script
    # The platform gives M8 and M9 no resistance; these are the extraction rules' values.
    if {$supply_top eq "M9"} {
        set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
        set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
    }
    # The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to M6 (M7 at
    # the top), and M5's 19 ohm/um is nearer.
    set_wire_rc -clock -layer M5
    read_sdc $::env(SDC)
    set_dont_use $dont_use
}

# registers next to the ports, through buffers and inverters alone
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set input [expr {[$term getIoType] eq "INPUT"}]
        set nets [list $net]
        for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$input == [$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock]} continue
                    if {[$master isSequential]} {
                        if {[[$iterm getMTerm] getName] in {D QN Q}} { dict set found [$inst getName] 1 }
                        continue
                    }
                    set ins [lmap it [$inst getITerms] { if {[$it isInputSignal]} { set it } else continue }]
                    if {[llength $ins] != 1} continue
                    foreach it [$inst getITerms] {
                        if {$input ? [$it isOutputSignal] : [$it isInputSignal]} {
                            if {[$it getNet] ne "NULL"} { lappend next [$it getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict keys $found]
}

# rising-edge clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {clock pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $early]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# clock arrival at the port registers and at the macros' clock pins, corner by corner
proc report_clock_arrivals {clock} {
    global timing_corners
    set port_pins {}
    foreach name [port_registers] {
        set pin [get_pins -quiet $name/CLK]
        if {[llength $pin]} { lappend port_pins $pin }
    }
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set term [$inst findITerm $clock]
        if {$term eq "NULL"} { set term [$inst findITerm clk] }
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend macro_pins [get_pins [$inst getName]/[[$term getMTerm] getName]] }
    }
    foreach corner $timing_corners {
        set times {}
        foreach pin $port_pins {
            set at [clock_arrival $clock $pin $corner]
            if {$at ne ""} { lappend times $at }
        }
        if {![llength $times]} { puts "clock $clock $corner: no port register reached"; continue }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "clock %s %s: %d port registers, mean %.1f, %.1f to %.1f (%.1f below, %.1f above the mean)" \
            $clock $corner [llength $times] $mean $low $high [expr {$mean - $low}] [expr {$high - $mean}]]
        foreach pin $macro_pins {
            set at [clock_arrival $clock $pin $corner]
            if {$at eq ""} continue
            set inside [block_insertion $pin $corner]
            if {$inside eq ""} {
                puts [format "  %s %.1f" [get_full_name $pin] $at]
            } else {
                puts [format "  %s %.1f, target %.1f (the mean less %.1f inside the block), %+.1f" \
                    [get_full_name $pin] $at [expr {$mean - $inside}] $inside [expr {$at + $inside - $mean}]]
            }
        }
    }
}

# area, and the worst setup and hold path at each corner
proc report_corners {} {
    global timing_corners
    report_design_area
    report_clock_skew
    report_check_types -max_slew -max_capacitance -violators
    foreach corner $timing_corners {
        puts "corner $corner"
        report_checks -path_delay max -scenes $corner -format end -group_path_count 3
        report_checks -path_delay min -scenes $corner -format end -group_path_count 3
    }
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max
    report_checks -path_delay min
}

# A hardened block's own insertion delay at one of its clock pins, from its timing model:
# midway between the shortest and longest clock tree path, at the slew that reaches the pin.
proc block_insertion {pin corner} {
    global level
    set master [[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] getName]
    set file ""
    foreach entry [macro_list $level lib_$corner] {
        lassign $entry macro path
        if {$macro eq $master} { set file $path }
    }
    if {$file eq "" || ![file exists $file]} { return "" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"[get_name $pin]\")" $text]
    if {$start < 0} { return "" }
    set section [string range $text $start [string first "pin(" $text $start+5]]
    if {![regexp {index_1\("([^"]+)"\)} $text -> index]} { return "" }
    set index [split $index ,]
    set slew [get_property $pin slew_max_rise]
    set paths {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([^"]+)"\)} $kind]
        if {![regexp $pattern $section -> values]} { return "" }
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set low [lindex $index $i-1]
            set high [lindex $index $i]
            if {$slew <= $high} {
                set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        lappend paths $value
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}
