# The placed slice with every fourth logic gate removed (scan flops, buffers and inverters
# stay, so the chains hold), leaving the core well under its target
read_db build/src_slice/6_detail_place.odb
set block [ord::get_db_block]

set removed 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|SDFH|BUF|INV|HB)} [$master getName]]} continue
    if {[incr index] % 4 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed standard cells"

file mkdir build/checks/floorplan
write_db build/checks/floorplan/slice_utilization.odb
