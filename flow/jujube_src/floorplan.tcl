source flow/common.tcl

read_libraries
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC)

# outline from the slice's abstract
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {2 * $slice_width + $spine_width + 2 * $core_margin}]
proc on_tracks {value} {
    global track_pitch
    expr {ceil($value / $track_pitch - 1e-9) * $track_pitch}
}
set south_row [on_tracks $core_margin]
set north_row [on_tracks [expr {$south_row + $slice_height + $row_channel}]]
set core_rows [expr {int(ceil(($north_row + $slice_height - $core_margin) / $row_height - 1e-9))}]
set die_height [expr {2 * $core_margin + $core_rows * $row_height}]
set notch_depth [expr {$die_height * $notch_share}]
set spine_west [expr {$core_margin + $slice_width}]
set spine_east [expr {$spine_west + $spine_width}]
proc notched {width height west east depth margin} {
    list $margin $margin [expr {$west - $margin}] $margin [expr {$west - $margin}] [expr {$depth + $margin}] \
        [expr {$east + $margin}] [expr {$depth + $margin}] [expr {$east + $margin}] $margin \
        [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$height - $margin}] \
        $margin [expr {$height - $margin}]
}
initialize_floorplan -site $site \
    -die_area [notched $die_width $die_height $spine_west $spine_east $notch_depth 0] \
    -core_area [notched $die_width $die_height $spine_west $spine_east $notch_depth $core_margin]
source $tracks_script

# slices by query: index s stands in row s / 2 (north first) and column s % 2 (west first)
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} { lappend slices $inst }
}
if {[llength $slices] != 4} { error "found [llength $slices] $slice_master instances, expected 4" }
foreach inst $slices {
    set name [$inst getName]
    if {![regexp {([0-9]+)$} $name -> index]} { error "can't tell the place of slice $name" }
    set east [expr {$index % 2}]
    set south [expr {$index / 2}]
    set x [expr {$east ? $spine_east : $core_margin}]
    set y [expr {$south ? $south_row : $north_row}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$east ? "MY" : "R0"}] -exact
    $inst setPlacementStatus FIRM
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $slice_halo 0] -halo_width_y [lindex $slice_halo 1]

set_routing_layers -signal $signal_layers -clock $clock_layers
save_stage 1_floorplan
