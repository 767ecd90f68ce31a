# The placed slice with one more shape of slice_ready's pin on M7, above the slice's top layer
read_db build/src_slice/6_detail_place.odb
set block [ord::get_db_block]

set term [$block findBTerm slice_ready]
set box [[lindex [$term getBPins] 0] getBBox]
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
$pin setPlacementStatus FIRM
puts "slice_ready has a pin shape on M7"

file mkdir build/checks/floorplan
write_db build/checks/floorplan/slice_pin_layer.odb
