source flow/common.tcl
load_stage 2_grid

# Every plain flop becomes its scan twin: DFFHQNxN to SDFHxN, same flavour. Both have QN
# only, so the function is unchanged with SE low, and each chain inverts at every stage.
# SE goes to scan_en now, SI once the chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[123]_ASAP7_75t_.*)$} $master_name {SDFH\1} scan_name]} continue
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} { error "no scan twin $scan_name for $master_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQ* [[$inst getMaster] getName]]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left plain DFFHQ* left"
if {$left} { error "$left flops have no scan twin" }

save_stage 3_scan
