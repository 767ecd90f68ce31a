# The placed slice with the LVT and RVT cells of every second instance swapped to their SLVT twins
read_db build/src_slice/6_detail_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} continue
    if {[incr index] % 2} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"

file mkdir build/checks/floorplan
write_db build/checks/floorplan/slice_slvt.odb
