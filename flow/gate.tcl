# Holds a level's latest checkpoint to what CI requires. An item that fails passes the
# gate only where signoff/pending lists its key.
source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set routed [expr {$stage in {9_detail_route 9_eco 10_finish}}]
set ::clock_tree_built $routed
read_timing_libraries
read_db $build/$stage.odb
with_output_to_variable sdc_text { read_sdc $::env(SDC) }
source $rc_script
if {$routed} { set_propagated_clock [all_clocks] }

set pending {}
set rows [open signoff/pending]
foreach line [split [read $rows] \n] {
    if {[regexp {^\s*([^#\s]+)} $line -> key]} { lappend pending $key }
}
close $rows

set failures 0
proc verdict {item ok detail} {
    global level pending failures
    global mode
    set key flow_${level}_${mode}_$item
    if {$ok} {
        puts "pass  $key  $detail"
    } elseif {$key in $pending} {
        puts "open  $key  $detail (listed in signoff/pending)"
    } else {
        puts "FAIL  $key  $detail"
        incr failures
    }
}

# constraints that match nothing
set unmatched [lsearch -all -inline -regexp [split $sdc_text \n] {not found|does nothing}]
verdict sdc_objects [expr {[llength $unmatched] == 0}] [join $unmatched "; "]

# constraints: unconstrained endpoints, unclocked registers, loops
# rst_n and ring_rst_n are asynchronous inputs bounded by set_max_delay, so they carry no input
# delay. scan_clk is a clock pin whose mux input is switched off in functional mode.
set asynchronous {rst_n ring_rst_n}
# In shift, clk and ring_clk are the mux inputs that are switched off.
if {$mode eq "func"} { lappend asynchronous scan_clk }
if {$mode eq "shift" && $level eq "jujube_src"} { lappend asynchronous clk ring_clk }
with_output_to_variable setup_text { check_setup -verbose }
set problems {}
set section ""
foreach line [split $setup_text \n] {
    if {[string match "Warning:*" $line]} {
        set section $line
        if {![string match "*missing set_input_delay*" $line]} { lappend problems $line }
    } elseif {[string match "*missing set_input_delay*" $section] && [string trim $line] ne ""} {
        if {[string trim $line] ni $asynchronous} { lappend problems "input without delay: [string trim $line]" }
    }
}
verdict constraints [expr {[llength $problems] == 0}] [join $problems "; "]

# setup slack at this stage, on the extracted wires once the level is routed
if {$routed} {
    read_spef $build/10_finish.spef
} else {
    estimate_parasitics -placement
}
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
verdict setup_$corner [expr {$worst >= 0}] [format "worst setup slack %.1f ps at %s" $worst $corner]
if {$routed} {
    set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
    verdict hold_$corner [expr {$worst >= 0}] [format "worst hold slack %.1f ps at %s" $worst $corner]
}

# macros inside the core, on the grid, fixed and apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_problems {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_problems "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend macro_problems "$name off the grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_problems "$name not fixed" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_problems "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
verdict macros [expr {[llength $macro_problems] == 0}] "[expr {[llength $boxes] / 2}] macros [join $macro_problems {; }]"

# SLVT share of the standard cells, at most 35% at each level
set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    incr counted
    if {[string match "*_ASAP7_75t_SL" $master]} { incr slvt }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
verdict slvt_share [expr {$counted > 0 && $share <= 35.0}] [format "%d of %d cells SLVT (%.1f%%)" $slvt $counted $share]

# every supply pin on a supply net, each net in one piece
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
verdict supply_pins [expr {$loose == 0}] "$loose supply pins on no net"
foreach net {VDD VSS} {
    set whole [expr {![catch {check_power_grid -net $net} result] && $result == 1}]
    verdict grid_$net $whole "check_power_grid -net $net"
}

# router markers and unrouted nets, once the level is routed
if {$routed} {
    # the ECO's route is the last, and its report counts the whole layout
    set report [open $build/[expr {$stage eq "9_detail_route" ? "9_route_drc" : "9_eco_drc"}].rpt]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
    verdict router_markers [expr {$markers == 0}] "$markers markers after detailed routing"

    set open 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr open }
    }
    verdict routed [expr {$open == 0}] "$open nets without wires"
} else {
    puts "note  flow_${level}_${mode}_routed  not judged: $stage is before routing"
}

if {$failures} {
    puts "GATE FAIL: $failures items"
    exit 1
}
puts "GATE PASS"
