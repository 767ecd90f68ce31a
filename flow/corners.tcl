# SS times setup and hold, FF hold; both are loaded in every stage from the clock tree on,
# in the functional mode and, for the hold of the scan chains, the shift mode
set timing_corners {SS FF}

proc load_corners {stage {modes {func shift}}} {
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
    read_modes $modes
    set_dont_use $dont_use
}

# The shift mode gets scenes of its own at each corner, made before its constraints are
# read, since port budgets there count from its own clock's arrival.
proc read_modes {modes} {
    global level timing_corners
    read_sdc -mode func constraints/${level}_func.sdc
    if {"shift" ni $modes} return
    if {"shift_[lindex $timing_corners 0]" ni [lmap scene [sta::scenes] { $scene name }]} {
        set_mode shift
        foreach corner $timing_corners {
            define_scene shift_$corner -mode shift -liberty [concat [cell_libs $corner] [macro_views $level lib_$corner]]
        }
        set_mode func
    }
    read_sdc -mode shift constraints/${level}_shift.sdc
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
        for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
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

# clock pins of the port registers, and the macros' clock pins
proc port_clock_pins {} {
    set pins {}
    foreach name [port_registers] {
        set pin [get_pins -quiet $name/CLK]
        if {[llength $pin]} { lappend pins $pin }
    }
    return $pins
}

proc macro_clock_pins {clock} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set term [$inst findITerm $clock]
        if {$term eq "NULL"} { set term [$inst findITerm clk] }
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]] }
    }
    return $pins
}

proc arrivals {clock pins corner} {
    set times {}
    foreach pin $pins {
        set at [clock_arrival $clock $pin $corner]
        if {$at ne ""} { lappend times $at }
    }
    return $times
}

# How late a hardened block's port registers are clocked against the level's own, corner by
# corner: the pin's arrival and the block's insertion delay, less the given means.
proc block_clock_errors {clock pin means} {
    global timing_corners
    set errors {}
    foreach corner $timing_corners mean $means {
        set inside [block_insertion $pin $corner]
        if {$inside eq ""} { return "" }
        lappend errors [expr {[clock_arrival $clock $pin $corner] + $inside - $mean}]
    }
    return $errors
}

# clock arrival at the port registers and at the macros' clock pins, corner by corner
proc report_clock_arrivals {clock} {
    global timing_corners
    set port_pins [port_clock_pins]
    foreach corner $timing_corners {
        set times [arrivals $clock $port_pins $corner]
        if {![llength $times]} { puts "clock $clock $corner: no port register reached"; continue }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "clock %s %s: %d port registers, mean %.1f, %.1f to %.1f (%.1f below, %.1f above the mean)" \
            $clock $corner [llength $times] $mean $low $high [expr {$mean - $low}] [expr {$high - $mean}]]
        foreach pin [macro_clock_pins $clock] {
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

# The tree builder balances a block's clock pin at one corner alone, so the block's port
# registers can come early at the other. Buffers of the driver's own cell go in front of the
# pin, one at a time, while each brings the worse corner nearer the level's mean; one that
# doesn't is taken out again.
proc balance_block_clocks {clock} {
    global timing_corners
    set port_pins [port_clock_pins]
    set means {}
    foreach corner $timing_corners {
        set times [arrivals $clock $port_pins $corner]
        lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set block [ord::get_db_block]
    foreach pin [macro_clock_pins $clock] {
        set name [get_full_name $pin]
        set errors [block_clock_errors $clock $pin $means]
        if {$errors eq ""} continue
        set before $errors
        set term [[$block findInst [get_full_name [$pin instance]]] findITerm [get_name $pin]]
        set count 0
        while {$count < 4 && [tcl::mathfunc::min {*}$errors] < 0} {
            set net [$term getNet]
            set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
            set label [string map {/ _} $name]_delay$count

            # A delay stage copies its driver, unless the tree ends in an inverter there.
            set cell [[[$driver getInst] getMaster] getName]
            if {![string match BUF* $cell]} { set cell BUFx16f_ASAP7_75t_R }
            set buffer [insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name $label -net_name $label]
            estimate_parasitics -placement
            set after [block_clock_errors $clock $pin $means]
            set worst_before [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
            set worst_after [tcl::mathfunc::max {*}[lmap error $after { expr {abs($error)} }]]
            if {$worst_after >= $worst_before} {
                set new_net [$term getNet]
                $term disconnect
                $term connect $net
                odb::dbInst_destroy [$block findInst [get_full_name $buffer]]
                odb::dbNet_destroy $new_net
                estimate_parasitics -placement
                break
            }
            set_dont_touch $buffer
            set errors $after
            incr count
        }
        puts [format "%s: %d buffers, %s ps late before, %s after" $name $count \
            [join [lmap error $before { format %+.1f $error }] /] [join [lmap error $errors { format %+.1f $error }] /]]
    }
}

# area, and the worst setup and hold path at each corner
proc report_corners {} {
    global timing_corners
    report_design_area
    report_clock_skew
    report_check_types -max_slew -max_capacitance -violators
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts "scene $scene"
        report_checks -path_delay max -scenes $scene -format end -group_path_count 3
        report_checks -path_delay min -scenes $scene -format end -group_path_count 3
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
