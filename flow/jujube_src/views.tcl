# One corner a session, as for the slice: with several loaded, every view would get the
# slow clock-to-output.
source flow/common.tcl
source flow/shapes.tcl
set timing_view 1
set ::clock_tree_built 1
load_stage 10_finish
set views $build/views
file mkdir $views

# parasitics of the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

report_clock_latency
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# rectangles of a rectilinear outline, one slab between two corner heights at a time
proc outline_rectangles {points} {
    set edges {}
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $point x0 y0
        lassign $next x1 y1
        if {$x0 == $x1} { lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
    }
    set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set rectangles {}
    foreach y0 [lrange $heights 0 end-1] y1 [lrange $heights 1 end] {
        set middle [expr {($y0 + $y1) / 2.0}]
        set crossings [lsort -integer [lmap edge $edges {
            lassign $edge x low high
            expr {$low < $middle && $middle < $high ? $x : [continue]}
        }]]
        foreach {x0 x1} $crossings { lappend rectangles [list $x0 $y0 $x1 $y1] }
    }
    return $rectangles
}

# the parts of each rectangle that lie outside a cut
proc subtract {rectangles cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set left {}
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend left $rectangle
            continue
        }
        if {$y0 < $cy0} { lappend left [list $x0 $y0 $x1 $cy0] }
        if {$cy1 < $y1} { lappend left [list $x0 $cy1 $x1 $y1] }
        set low [expr {max($y0, $cy0)}]
        set high [expr {min($y1, $cy1)}]
        if {$x0 < $cx0} { lappend left [list $x0 $low $cx0 $high] }
        if {$cx1 < $x1} { lappend left [list $cx1 $low $x1 $high] }
    }
    return $left
}

proc lef_rect {box} {
    format "RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { ord::dbu_to_microns $value }]
}

# The abstract blocks every layer under the supply pins over the notched outline, and the
# outline itself goes in as an OVERLAP obstruction, so that nothing stands in the notch.
# The pin layers are left open in a strip along each edge that has pins, as in the slice's
# abstract: the notch pins stand 0.075 um inside the notch's edge, and an obstruction up to
# the edge would leave the chip's router no way into them. The top's own wires and vias in
# those strips go in as more of the pin whose net they are on, or as obstructions.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    set block [ord::get_db_block]
    set points [[$block getDieAreaPolygon] getPoints]
    set outline [outline_rectangles $points]
    set pin_clearance [ord::microns_to_dbu 0.2]
    set edge_reach [ord::microns_to_dbu 1.0]

    # horizontal edges of the outline
    set edges {}
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $point x0 y0
        lassign $next x1 y1
        if {$y0 == $y1} { lappend edges [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0] }
    }

    # each signal pin by the edge that it faces, and the strip in front of the pins of each edge
    set strips {}
    set pin_layers {}
    set supply_layers {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$term getSigType] in {POWER GROUND}} {
                    dict set supply_layers $layer 1
                    continue
                }
                dict set pin_layers $layer 1
                set facing ""
                foreach edge $edges {
                    lassign $edge x0 x1 y
                    if {[$box xMin] < $x0 || [$box xMax] > $x1} continue
                    if {$y >= [$box yMax] && $y - [$box yMax] <= $edge_reach} { set facing [list $edge north] }
                    if {$y <= [$box yMin] && [$box yMin] - $y <= $edge_reach} { set facing [list $edge south] }
                }
                if {$facing eq ""} { error "pin [$term getName] stands at no horizontal edge of the outline" }
                lassign $facing edge side
                lassign $edge x0 x1 y
                if {![dict exists $strips $edge]} { dict set strips $edge [list $x0 $y $x1 $y] }
                lassign [dict get $strips $edge] sx0 sy0 sx1 sy1
                if {$side eq "north"} {
                    set sy0 [expr {min($sy0, [$box yMin] - $pin_clearance)}]
                } else {
                    set sy1 [expr {max($sy1, [$box yMax] + $pin_clearance)}]
                }
                dict set strips $edge [list $sx0 $sy0 $sx1 $sy1]
            }
        }
    }
    set supply_level [tcl::mathfunc::min {*}[lmap layer [dict keys $supply_layers] {
        [[ord::get_db_tech] findLayer $layer] getRoutingLevel
    }]]

    # the top's shapes inside the strips on the pin layers, by the pin whose net they are on
    set strip_shapes {}
    foreach net [$block getNets] {
        set owner ""
        if {[$net getSigType] ni {POWER GROUND}} {
            foreach term [$net getBTerms] { set owner [$term getName] }
        }
        foreach box [net_shapes $net] {
            lassign $box layer x0 y0 x1 y1
            if {![dict exists $pin_layers $layer]} continue
            foreach strip [dict values $strips] {
                lassign $strip sx0 sy0 sx1 sy1
                set clipped [list [expr {max($x0, $sx0)}] [expr {max($y0, $sy0)}] [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}]]
                lassign $clipped cx0 cy0 cx1 cy1
                if {$cx0 >= $cx1 || $cy0 >= $cy1} continue
                dict lappend strip_shapes $owner $layer [lef_rect $clipped]
            }
        }
    }
    set pin_shapes 0
    set obstruction_shapes 0
    dict for {owner shapes} $strip_shapes {
        if {$owner eq ""} { incr obstruction_shapes [expr {[llength $shapes] / 2}] } else { incr pin_shapes [expr {[llength $shapes] / 2}] }
    }
    puts "views: [dict size $strips] pin strips, $pin_shapes shapes of pin nets and $obstruction_shapes of other nets in them"

    set channel [open $views/$level.lef]
    set lines [split [read $channel] \n]
    close $channel
    set edited {}
    set pin ""
    set obstructions 0
    set obstructed {}
    foreach line $lines {
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} {}
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstructions 1
            continue
        }
        if {$obstructions} {
            if {[regexp {^\s*LAYER (\S+)} $line -> layer]} { lappend obstructed $layer }
            if {![regexp {^\s*END\s*$} $line]} continue

            lappend edited "  OBS"
            foreach layer $obstructed {
                set tech_layer [[ord::get_db_tech] findLayer $layer]
                if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] >= $supply_level} continue
                set rectangles $outline
                if {[dict exists $pin_layers $layer]} {
                    foreach strip [dict values $strips] { set rectangles [subtract $rectangles $strip] }
                }
                lappend edited "    LAYER $layer ;"
                foreach rectangle $rectangles { lappend edited "     [lef_rect $rectangle]" }
                if {[dict exists $strip_shapes ""]} {
                    foreach {shape_layer rect} [dict get $strip_shapes ""] {
                        if {$shape_layer eq $layer} { lappend edited "     $rect" }
                    }
                }
            }
            # The outline goes last. The kit's technology LEF has no OVERLAP layer, and
            # OpenROAD's reader then drops every obstruction that follows it in the macro.
            lappend edited "    LAYER OVERLAP ;"
            foreach rectangle $outline { lappend edited "     [lef_rect $rectangle]" }
            lappend edited "  END"
            set obstructions 0
            continue
        }
        if {$pin ne "" && [regexp {^\s*END\s*$} $line]} {
            # the end of a pin's PORT: the strip's shapes go in before it
            if {[dict exists $strip_shapes $pin]} {
                foreach {shape_layer rect} [dict get $strip_shapes $pin] {
                    lappend edited "      LAYER $shape_layer ;" "        $rect"
                }
                dict unset strip_shapes $pin
            }
            set pin ""
        }
        lappend edited $line
    }
    dict unset strip_shapes ""
    if {[dict size $strip_shapes] > 0} {
        error "strip shapes with no place in the abstract: [dict keys $strip_shapes]"
    }
    set channel [open $views/$level.lef w]
    puts -nonewline $channel [join $edited \n]
    close $channel
    write_verilog $views/$level.v
}
