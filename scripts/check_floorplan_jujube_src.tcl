set die [$block getDieArea]
set slices [masters_of $slice_master]
set slice_width [um [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [um [[[lindex $slices 0] getMaster] getHeight]]
set spine_west [expr {$core_margin + $slice_width}]
set spine_east [expr {$spine_west + $spine_width}]
set notch_top [expr {[um [$die dy]] * $notch_share}]

check outline {
    set points [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { um $value } }]
    set notch [lmap point $points {
        lassign $point x y
        if {$x > 1.0 && $x < [um [$die dx]] - 1.0 && $y < [um [$die dy]] / 2} { set point } else continue
    }]
    if {[llength $notch] != 4} { error "die outline has no notch in its south edge: $points" }
    set xs [lsort -real [lmap point $notch { lindex $point 0 }]]
    set ys [lsort -real [lmap point $notch { lindex $point 1 }]]
    if {abs([lindex $xs 0] - $spine_west) > 0.01 || abs([lindex $xs end] - $spine_east) > 0.01} {
        error "notch spans x [lindex $xs 0] to [lindex $xs end], the spine $spine_west to $spine_east"
    }
    if {abs([lindex $ys end] - $notch_top) > 0.01} { error "notch is [lindex $ys end] deep, an eighth of the height is $notch_top" }
    format "%.2f x %.2f um, notch %.2f wide and %.2f deep" [um [$die dx]] [um [$die dy]] $spine_width $notch_top
}

check utilization {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set spine [expr {$spine_width * ([um [$die dy]] - $notch_top)}]
    set cells [expr {$area - 4 * $slice_width * $slice_height}]
    format "%.1f%% of the spine's %.0f um2 in standard cells" [expr {100 * $cells / $spine}] $spine
}

check macro_orientation {
    if {[llength $slices] != 4} { error "[llength $slices] slices, expected 4" }
    set middle [expr {[um [$die dx]] / 2}]
    foreach inst $slices {
        set box [$inst getBBox]
        set east [expr {[um [$box xMin]] > $middle}]
        set expected [expr {$east ? "MY" : "R0"}]
        if {[$inst getOrient] ne $expected} { error "[$inst getName] is [$inst getOrient], expected $expected" }
        set edge [expr {$east ? [um [$box xMin]] : [um [$box xMax]]}]
        if {abs($edge - ($east ? $spine_east : $spine_west)) > 0.01} { error "[$inst getName] does not abut the spine" }
    }
    return "west slices R0, east slices MY, all abutting the spine"
}

check channels {
    set rows {}
    foreach inst $slices { lappend rows [list [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]] }
    set rows [lsort -unique -real -index 0 $rows]
    if {[llength $rows] != 2} { error "slices stand in [llength $rows] rows" }
    set channel [expr {[lindex $rows 1 0] - [lindex $rows 0 1]}]
    if {$channel > 10.0 || $channel < 0} { error "channel between slice rows is $channel um" }
    format "%.2f um between the slice rows, slices abut the spine" $channel
}

check keep_outs {
    foreach inst [standard_cells] {
        set box [$inst getBBox]
        if {[overlaps $box $spine_west 0 $spine_east $notch_top]} { error "[$inst getName] lies in the notch" }
        foreach slice $slices {
            set keep [$slice getBBox]
            if {[overlaps $box [um [$keep xMin]] [um [$keep yMin]] [um [$keep xMax]] [um [$keep yMax]]]} {
                error "[$inst getName] lies on [$slice getName]"
            }
        }
    }
    return "no cell in the notch or on a slice"
}

check pin_sides {
    set north 0
    set notch 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set on_notch [regexp {^(ret|req)[0-3]_} [$term getName]]
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            if {[um [$box xMin]] < $spine_west || [um [$box xMax]] > $spine_east} {
                error "[$term getName] lies outside the spine's width"
            }
            set y [expr {$on_notch ? [um [$box yMin]] : [um [$box yMax]]}]
            set edge [expr {$on_notch ? $notch_top + $notch_pin_setback : [um [$die yMax]]}]
            if {abs($y - $edge) > 0.01} {
                error "[$term getName] is not on the [expr {$on_notch ? {notch's north} : {north}}] edge"
            }
        }
        if {$on_notch} { incr notch } else { incr north }
    }
    format "%d pins on the north edge and %d on the notch (%.3f um inside its edge), all within the spine" $north $notch $notch_pin_setback
}

# A slice pin's place: its shapes on the slice's east edge, placed (R0 or MY). The abstract
# also gives a pin the slice's own wires of its net inside the edge, which are not where
# the pin stands. Returns {x of the placed edge, lowest y}.
proc slice_pin_place {inst term} {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { error "[$inst getName] is placed $orient, not R0 or MY" }
    set lowest {}
    foreach mpin [[$term getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape xMax] != [$master getWidth]} continue
            if {$lowest eq "" || [$shape yMin] < $lowest} { set lowest [$shape yMin] }
        }
    }
    if {$lowest eq ""} { error "[$inst getName]/[[$term getMTerm] getName] has no shape on the slice's east edge" }
    set x [expr {$orient eq "R0" ? [$box xMax] : [$box xMin]}]
    list [um $x] [um [expr {[$box yMin] + $lowest}]]
}

# the south slices' pins start at least 4 um above the notch
check slice_pins {
    set lowest {}
    foreach inst $slices {
        set box [$inst getBBox]
        set east [expr {[um [$box xMin]] > [um [$die dx]] / 2}]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] && ![$term isOutputSignal]} continue
            lassign [slice_pin_place $inst $term] x y
            if {abs($x - ($east ? $spine_east : $spine_west)) > 0.1} {
                error "[$inst getName]/[[$term getMTerm] getName] does not face the spine"
            }
            if {[um [$box yMin]] < $notch_top && $y < $notch_top + 4.0} {
                error "[$inst getName]/[[$term getMTerm] getName] at y $y, within 4 um of the notch at $notch_top"
            }
            if {$lowest eq "" || $y < $lowest} { set lowest $y }
        }
    }
    format "every slice pin faces the spine; the lowest stands %.2f um above the notch" [expr {$lowest - $notch_top}]
}

# each chain passes the slices in ring order: west column north to south, east column south to north
proc check_chain_blocks {chain_blocks} {
    global block
    set middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
    foreach blocks $chain_blocks {
        set places [lmap name $blocks {
            set box [[$block findInst $name] getBBox]
            list [expr {[ord::dbu_to_microns [$box xMin]] > $middle}] [ord::dbu_to_microns [$box yMin]]
        }]
        if {[llength $places] != 4} { error "a chain passes [llength $places] slices" }
        lassign $places first second third fourth
        if {[lindex $first 0] || [lindex $second 0] || ![lindex $third 0] || ![lindex $fourth 0]
                || [lindex $first 1] < [lindex $second 1] || [lindex $third 1] > [lindex $fourth 1]} {
            error "chain passes the slices in the order $blocks"
        }
    }
}
