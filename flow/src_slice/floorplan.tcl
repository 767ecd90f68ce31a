source flow/common.tcl

read_libraries
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC)

# die and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# SRAMs: two columns of four at the west edge, turned so that their pins face east.
# Row b holds bank b, the low half in the outer column and the high half in the inner one.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
if {[llength $srams] != $sram_count} {
    error "found [llength $srams] $sram_master instances, expected $sram_count"
}
foreach inst $srams {
    set name [$inst getName]
    if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || ![regexp {(low|high)} $name -> half]} {
        error "can't tell bank and half of SRAM $name"
    }
    set column [expr {$half eq "low" ? 0 : 1}]
    set x [expr {$core_margin + $column * ($sram_width + $column_gap)}]
    set y [expr {$core_margin + $stack_margin + ($bank - 1.5) * $bank_gap + $bank * $sram_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
}

# taps and end caps, keeping rows clear of the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $sram_halo 0] -halo_width_y [lindex $sram_halo 1]

# pins: one band on the east edge, in the order of the spine's interfaces from the notch up
set ports {}
foreach pattern $pin_order {
    set matched [lsort -dictionary [lmap term [get_ports $pattern] { get_name $term }]]
    if {![llength $matched]} { error "pin group $pattern matches no port" }
    lappend ports {*}$matched
}
set all_ports [lmap term [get_ports *] { get_name $term }]
if {[llength [lsort -unique $ports]] != [llength $all_ports]} {
    error "pin order covers [llength [lsort -unique $ports]] of [llength $all_ports] ports"
}
lassign $pin_band band_bottom band_top
set step [expr {($band_top - $band_bottom) / [llength $ports]}]
set index 0
foreach port $ports {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set y [expr {$band_bottom + ($index + 0.5) * $step}]
    place_pin -pin_name $port -layer $layer -location [list $die_width $y] -force_to_die_boundary
    incr index
}

set_routing_layers -signal $signal_layers -clock $clock_layers
save_stage 1_floorplan
