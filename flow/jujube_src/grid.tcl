source flow/common.tcl
load_stage 1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, M7 over the whole die, and the M8 and M9 mesh with pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_stripe -grid core -layer M7 {*}$m7_straps
add_pdn_stripe -grid core -layer M8 {*}$m8_straps
add_pdn_stripe -grid core -layer M9 {*}$m9_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 up get a wider cut pitch: the stock arrays break the kit's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 pins meet the M7 straps
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo $slice_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# pins, after the grid so that none stands on a strap's track
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster $slice_master]
set spine_west [expr {$core_margin + [ord::dbu_to_microns [$master getWidth]]}]
set spine_east [expr {$spine_west + $spine_width}]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set notch_top 0
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign [lmap value $point { ord::dbu_to_microns $value }] x y
    if {$x > $spine_west - 0.01 && $x < $spine_east + 0.01 && $y < $die_top / 2} {
        set notch_top [expr {max($notch_top, $y)}]
    }
}

# Free tracks of a pin layer over the spine: clear of the slices by their halo, and of the
# layer's own straps by a spacing, so that every pin leaves its edge straight on its track.
proc free_tracks {layer} {
    global block tech spine_west spine_east slice_halo
    set tech_layer [$tech findLayer $layer]
    set half [expr {[ord::dbu_to_microns [$tech_layer getWidth]] / 2}]
    set spacing [ord::dbu_to_microns [$tech_layer getSpacing]]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
                lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
            }
        }
    }
    set west [expr {$spine_west + [lindex $slice_halo 0] + $half}]
    set east [expr {$spine_east - [lindex $slice_halo 0] - $half}]
    set tracks {}
    foreach grid [[$block findTrackGrid $tech_layer] getGridX] {
        set x [ord::dbu_to_microns $grid]
        if {$x < $west || $x > $east} continue
        set clear 1
        foreach strap $straps {
            lassign $strap low high
            if {$x + $half + $spacing > $low && $x - $half - $spacing < $high} { set clear 0; break }
        }
        if {$clear} { lappend tracks $x }
    }
    return $tracks
}

set layer_tracks {}
foreach layer $pin_layers { dict set layer_tracks $layer [free_tracks $layer] }

# Each layer takes a share of a row in proportion to its free tracks, which keeps every
# second track free or more; the slots of all layers are then taken west to east.
proc pin_slots {count} {
    global layer_tracks
    set total 0
    dict for {layer tracks} $layer_tracks { incr total [llength $tracks] }
    set slots {}
    set left $count
    set layers [dict keys $layer_tracks]
    foreach layer $layers {
        set tracks [dict get $layer_tracks $layer]
        set share [expr {$layer eq [lindex $layers end] ? $left : round($count * double([llength $tracks]) / $total)}]
        incr left -$share
        if {2 * $share > [llength $tracks]} {
            error "$share pins on $layer need [expr {2 * $share}] tracks, the spine has [llength $tracks] free"
        }
        set step [expr {double([llength $tracks]) / $share}]
        for {set index 0} {$index < $share} {incr index} {
            lappend slots [list [lindex $tracks [expr {int(($index + 0.5) * $step)}]] $layer]
        }
    }
    lsort -real -index 0 $slots
}

proc ordered_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap term [get_ports $pattern] { get_name $term }]]
        if {![llength $matched]} { error "pin group $pattern matches no port" }
        lappend ports {*}$matched
    }
    return $ports
}

# Each pin stands just inside its edge: inward is -1 on the north edge and 1 on the notch's.
proc place_row {ports edge inward {setback 0}} {
    global tech pin_length
    foreach port $ports slot [pin_slots [llength $ports]] {
        lassign $slot x layer
        set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
        set y [expr {$edge + $inward * ($setback + $pin_length / 2)}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $pin_length]
    }
}

set north [ordered_ports $north_pin_order]
set notch [ordered_ports $notch_pin_order]
set all_ports [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]
if {[llength [lsort -unique [concat $north $notch]]] != [llength $all_ports]} {
    error "pin order covers [llength [lsort -unique [concat $north $notch]]] of [llength $all_ports] ports"
}
place_row $north $die_top -1
place_row $notch $notch_top 1 $notch_pin_setback

save_stage 2_grid
