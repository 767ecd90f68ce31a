source flow/common.tcl
load_stage 4_global_place

# Chains by location: the scan flops are cut into equal bands from south to north, one a
# chain, and each band is walked in strips that run east and west by turns. In shift mode
# every flop of the level runs on scan_clk, so no chain needs a lockup latch.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 2 $flops]
set strip [ord::microns_to_dbu $scan_strip]

# The ring_clk tree is a few hundred ps shorter than clk's, and in shift both carry scan_clk,
# so a hop from a ring flop into a clk flop needs that much hold padding. Each chain takes its
# band's ring flops together near its end and makes that hop once, into one clk flop that
# ends the chain, so that no ring_clk flop drives a port timed on clk.
set ring_flops [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_flops [sta::sta_to_db_inst $cell] 1
}

# A synchronizer's first stage must feed its second stage alone, so no chain ends on a flop
# whose output reaches only the D pin of another flop.
proc feeds_one_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
        set loads [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
        if {[llength $loads] != 1} { return 0 }
        set load [lindex $loads 0]
        set master [[$load getInst] getMaster]
        if {[$master isSequential]} { return [expr {[[$load getMTerm] getName] eq "D"}] }
        set outputs [lmap term [[$load getInst] getITerms] { if {![$term isOutputSignal]} continue; set term }]
        if {[llength $outputs] != 1} { return 0 }
        set net [[lindex $outputs 0] getNet]
    }
    return 0
}

proc port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Hardened blocks bring chains of their own, joined between runs of the level's flops: the
# west column from north to south, then the east column from south to north. Every block scan
# pin and both scan ports then meet one of the level's own flops, which is what the blocks'
# port budgets assume, so no hop runs straight from one block into the next.
set blocks {}
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
        set box [$inst getBBox]
        set east [expr {[$box xMin] >= $middle}]
        lappend blocks [list $inst [expr {$east ? [$box yMin] : -[$box yMin]}] $east]
    }
}
set blocks [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $blocks]] { lindex $entry 0 }]

# drop a tie or net that a rewired pin leaves without loads
proc drop_if_unused {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} return
    }
    foreach term [$net getITerms] { odb::dbInst_destroy [$term getInst] }
    odb::dbNet_destroy $net
}

set chain_count [llength [get_ports scan_in*]]
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set ordered {}
    foreach flop $band {
        lassign $flop inst x y
        set row [expr {$y / $strip}]
        lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set ordered [lmap flop [lsort -integer -index 2 [lsort -integer -index 1 $ordered]] { lindex $flop 0 }]
    set late {}
    set early {}
    foreach inst $ordered {
        if {[dict exists $ring_flops $inst]} { lappend early $inst } else { lappend late $inst }
    }
    if {[llength $early] && [llength $late]} {
        set ordered [concat [lrange $late 0 end-1] $early [lrange $late end end]]
    }

    # Last flop: walk back past synchronizer first stages, and past the ring flops that stand
    # just before the band's last clk flop, so that the chain ends on a clk flop.
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && ([feeds_one_flop [lindex $ordered $last]] \
            || [dict exists $ring_flops [lindex $ordered $last]])} { incr last -1 }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    set previous [port_net $block scan_in\[$chain\]]
    set runs [expr {[llength $blocks] + 1}]
    set lengths {}
    for {set run 0} {$run < $runs} {incr run} {
        set first [expr {$run * [llength $ordered] / $runs}]
        set next [expr {($run + 1) * [llength $ordered] / $runs}]
        foreach inst [lrange $ordered $first [expr {$next - 1}]] {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$inst getName]_scan]
            }
            set previous [$output getNet]
        }
        lappend lengths [expr {$next - $first}]
        if {$run == [llength $blocks]} break

        # through a block, whose scan pins leave the RTL's own connections
        set inst [lindex $blocks $run]
        set input [$inst findITerm scan_in\[$chain\]]
        set old [$input getNet]
        $input disconnect
        drop_if_unused $old
        $input connect $previous
        set output [$inst findITerm scan_out\[$chain\]]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$inst getName]_scan_out_$chain]
        }
        set previous [$output getNet]
    }

    # scan_out leaves the tie that the RTL gave it
    set out_term [$block findBTerm scan_out\[$chain\]]
    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    drop_if_unused $old
    puts "scan chain $chain: runs of [join $lengths {, }] flops around [llength $blocks] blocks, [llength $early] on ring_clk before the last"
}

save_stage 5_stitch
