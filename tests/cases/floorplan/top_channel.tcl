# The placed top with the north slices moved 8 um further north, widening the channel between the slice rows
read_db build/jujube_src/6_detail_place.odb
set block [ord::get_db_block]

set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]]} {
        lappend rows [list $inst [[$inst getBBox] yMin]]
    }
}
set north [lindex [lsort -integer -index 1 $rows] end 1]
set shift [ord::microns_to_dbu 8.0]
foreach entry $rows {
    lassign $entry inst y
    if {$y != $north} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
    puts "[$inst getName] moved to y [ord::dbu_to_microns [expr {$y + $shift}]]"
}

file mkdir build/checks/floorplan
write_db build/checks/floorplan/top_channel.odb
