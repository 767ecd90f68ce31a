# Metal and via shapes of one net, of its routed and its special wires, as
# {layer x0 y0 x1 y1} in database units
proc net_shapes {net} {
    set boxes {}
    if {[$net getWire] ne "NULL"} {
        set shape [odb::dbShape]
        set itr [odb::dbWireShapeItr]
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} continue
                    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {$layer eq "NULL"} continue
                    lappend boxes [list [$layer getName] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                        [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                }
                continue
            }
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
