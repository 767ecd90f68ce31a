# Holds a placed level to its floorplan and scan targets; exits 1 on any miss.
source flow/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_detail_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
proc um {value} { ord::dbu_to_microns $value }

# each check returns a short finding, or raises an error for a miss
proc check {name body} {
    global failures
    if {[catch {uplevel 1 $body} result] == 1} {
        puts "FAIL $name: $result"
        incr failures
    } else {
        puts "PASS $name: $result"
    }
}

proc masters_of {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc standard_cells {} {
    global block
    lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} continue; set inst }
}

proc core_area {} {
    global block
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
    }
    return $area
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[um [$box xMax]] > $x0 + 1e-3 && [um [$box xMin]] < $x1 - 1e-3 &&
          [um [$box yMax]] > $y0 + 1e-3 && [um [$box yMin]] < $y1 - 1e-3}
}

# scan inputs on a net, also behind the buffers and inverters that repair put in
proc scan_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set name [[$term getMTerm] getName]
        set inst [$term getInst]
        if {$name eq "SI" || [string match {scan_in\[*} $name]} {
            lappend found $term
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# follows a chain from its scan_in port through flops and blocks to a scan_out port
proc trace_chain {chain} {
    global block
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$net eq "NULL"} { error "scan_in\[$chain\] drives nothing" }
    set flops {}
    set blocks {}
    set order {}
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { error "chain $chain forks at net [$net getName]" }
        set term [lindex $next 0]
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [$inst getName]
            lappend order block
            set net [[$inst findITerm scan_out\[$chain\]] getNet]
        } else {
            lappend flops $inst
            lappend order flop
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} { error "chain $chain stops at [$inst getName]" }
    }
    if {![reaches_port $net scan_out\[$chain\]]} { error "chain $chain ends at net [$net getName], not at scan_out\[$chain\]" }
    # every block's scan pins and both ports meet the level's own flops, as the budgets assume
    if {[llength $blocks] && ([lindex $order 0] ne "flop" || [lindex $order end] ne "flop")} {
        error "chain $chain starts or ends on a block"
    }
    if {[string match "*block block*" $order]} { error "chain $chain runs from one block straight into another" }
    list $flops $blocks
}

proc reaches_port {net port} {
    if {$port in [lmap term [$net getBTerms] { $term getName }]} { return 1 }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
        }
    }
    return 0
}

proc feeds_one_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    set loads [lmap term [$net getITerms] {
        if {[$term isOutputSignal] || [[$term getMTerm] getName] eq "SI"} continue
        set term
    }]
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    expr {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"}
}

source scripts/check_floorplan_$level.tcl

check scan {
    set scan_flops [masters_of SDFH*]
    set plain [masters_of DFFHQ*]
    if {[llength $plain]} { error "[llength $plain] flops not swapped to scan flops" }
    set seen 0
    set lengths {}
    set chain_blocks {}
    set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] {scan_in\[*}]]
    if {$chain_count != 8} { error "$chain_count scan_in ports, expected 8" }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [trace_chain $chain] flops blocks
        if {[llength $flops] && [feeds_one_flop [lindex $flops end]]} {
            error "chain $chain ends on [[lindex $flops end] getName], which feeds only a flop's D pin"
        }
        incr seen [llength $flops]
        lappend lengths [llength $flops]
        lappend chain_blocks $blocks
    }
    if {$seen != [llength $scan_flops]} { error "chains hold $seen of [llength $scan_flops] scan flops" }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { error "chain lengths $lengths" }
    check_chain_blocks $chain_blocks
    format "8 chains of %d to %d flops, %s" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
        [expr {[llength [lindex $chain_blocks 0]] ? "with [join [lindex $chain_blocks 0] {, }] between runs of them" : "no blocks"}]
}

check routing_layers {
    lassign [split $signal_layers -] low high
    set top_level [[$tech findLayer $high] getRoutingLevel]
    if {[$block getMaxRoutingLayer] != $top_level || [$block getMinRoutingLayer] != [[$tech findLayer $low] getRoutingLevel]} {
        error "the layout routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], settings give $signal_layers"
    }
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$term getSigType] in {POWER GROUND}} {
                    if {[$layer getRoutingLevel] > [[$tech findLayer $supply_top] getRoutingLevel]} {
                        error "supply pin [$term getName] on [$layer getName], above $supply_top"
                    }
                } elseif {[$layer getRoutingLevel] > $top_level} {
                    error "pin [$term getName] on [$layer getName], above $high"
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $supply_top] getRoutingLevel]} {
                    error "supply wire of [$net getName] on [$layer getName], above $supply_top"
                }
            }
        }
    }
    format "signal pins up to %s, supply up to %s" $high $supply_top
}

if {$failures} {
    puts "check_floorplan $level: $failures failed"
    exit 1
}
puts "check_floorplan $level: all passed"
