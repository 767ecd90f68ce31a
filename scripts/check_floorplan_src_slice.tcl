check outline {
    set die [$block getDieArea]
    if {abs([um [$die dx]] - $die_width) > 0.01 || abs([um [$die dy]] - $die_height) > 0.01} {
        error "die [um [$die dx]] x [um [$die dy]], settings give $die_width x $die_height"
    }
    format "%.3f x %.3f um" $die_width $die_height
}

check utilization {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [expr {[um [[$block getCoreArea] dx]] * [um [[$block getCoreArea] dy]]}]
    set placed [expr {$area / $core}]
    if {$placed < $utilization || $placed > $utilization + 0.07} {
        error [format "%.1f%% placed, outside %.0f%% to %.0f%%" [expr {100 * $placed}] [expr {100 * $utilization}] [expr {100 * $utilization + 7}]]
    }
    format "%.1f%% of the core with taps, SRAMs and repair buffers (sized for %.0f%% after the scan swap)" [expr {100 * $placed}] [expr {100 * $utilization}]
}

check macro_orientation {
    set srams [masters_of $sram_master]
    if {[llength $srams] != $sram_count} { error "[llength $srams] SRAMs, expected $sram_count" }
    foreach inst $srams {
        if {[$inst getOrient] ne "MY"} { error "[$inst getName] is [$inst getOrient], so its pins don't face east" }
        regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank
        set column [expr {[string match *low* [$inst getName]] ? 0 : 1}]
        set box [$inst getBBox]
        set x [expr {$core_margin + $column * ($sram_width + $column_gap)}]
        set y [expr {$core_margin + $stack_margin + $bank * $sram_height}]
        if {abs([um [$box xMin]] - $x) > 0.06 || abs([um [$box yMin]] - $y) > 0.3} {
            error "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]), planned ($x, $y)"
        }
    }
    return "8 SRAMs MY, pins east, bank by row, low half in the outer column"
}

check channels {
    set outer {}
    set inner {}
    foreach inst [masters_of $sram_master] {
        set box [$inst getBBox]
        if {[string match *low* [$inst getName]]} { lappend outer [um [$box xMax]] } else { lappend inner [um [$box xMin]] }
    }
    set gap [expr {[tcl::mathfunc::min {*}$inner] - [tcl::mathfunc::max {*}$outer] - 2 * [lindex $sram_halo 0]}]
    if {$gap < 14.0} { error "rows between the SRAM columns are $gap um wide, under the 14 um that taps need" }
    format "%.2f um of rows between the SRAM columns" $gap
}

check keep_outs {
    lassign $sram_halo halo_x halo_y
    set srams [masters_of $sram_master]
    set count 0
    foreach inst [standard_cells] {
        set box [$inst getBBox]
        foreach sram $srams {
            set keep [$sram getBBox]
            if {[overlaps $box [expr {[um [$keep xMin]] - $halo_x}] [expr {[um [$keep yMin]] - $halo_y}] \
                    [expr {[um [$keep xMax]] + $halo_x}] [expr {[um [$keep yMax]] + $halo_y}]]} {
                error "[$inst getName] lies within [$sram getName]'s halo"
            }
        }
        incr count
    }
    format "%d cells clear of the SRAM halos (%.2f x %.2f um)" $count $halo_x $halo_y
}

check pin_sides {
    set die [$block getDieArea]
    lassign $pin_band bottom top
    set count 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            if {[$box xMax] != [$die xMax]} { error "[$term getName] is not on the east edge" }
            if {[um [$box yMin]] < $bottom || [um [$box yMax]] > $top} {
                error "[$term getName] at y [um [$box yMin]], outside the band $bottom to $top"
            }
        }
        incr count
    }
    format "%d signal pins on the east edge between y %.2f and %.2f" $count $bottom $top
}

proc check_chain_blocks {chain_blocks} {
    foreach blocks $chain_blocks { if {[llength $blocks]} { error "a slice chain passes through a block" } }
}
