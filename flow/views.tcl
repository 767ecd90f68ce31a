# One corner a session: with several loaded, every view would get the slow clock-to-output.
source flow/common.tcl
source flow/shapes.tcl
set timing_view 1
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_finish"}]
load_stage $stage
set pin_clearance 0.2
set views $build/views
file mkdir $views

# Parasitics of the routed wires. With STAGE=8_global_route the views come from the global
# routes instead, so that the top can start before the slice is routed.
if {[string match *finish $stage]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/${level}_$corner.spef
    read_spef $views/${level}_$corner.spef
} else {
    estimate_parasitics -global_routing
}

report_clock_latency
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# The abstract blocks every layer that the slice uses, so the top crosses it on M7 alone.
# Blocked whole, the pin layers leave the top's router no way into the pins, so on each of
# them the obstruction stops short of the pins, which all stand on the east edge. The
# slice's own wires and vias in that strip go into the abstract as well: those of a pin's
# net as more of the pin, the rest as obstructions. Left out, they let the top's router
# draw over them, and the top's GDS then shorted two slice pins' nets to each other.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    set block [ord::get_db_block]
    set east [[$block getDieArea] xMax]
    set pin_edge {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box xMax] != $east} { error "pin [$term getName] is not on the east edge" }
                set layer [[$box getTechLayer] getName]
                if {![dict exists $pin_edge $layer] || [$box xMin] < [dict get $pin_edge $layer]} {
                    dict set pin_edge $layer [$box xMin]
                }
            }
        }
    }
    # the slice's shapes past the cut on each pin layer, by the pin whose net they are on
    set cut {}
    dict for {layer edge} $pin_edge {
        dict set cut $layer [expr {$edge - [ord::microns_to_dbu $pin_clearance]}]
    }
    set strip_shapes {}
    foreach net [$block getNets] {
        set owner ""
        foreach term [$net getBTerms] { set owner [$term getName] }
        set boxes [net_shapes $net]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {![dict exists $cut $layer] || $x1 <= [dict get $cut $layer]} continue
            set x0 [expr {max($x0, [dict get $cut $layer])}]
            set rect [format "RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
                [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
            dict lappend strip_shapes $owner $layer $rect
        }
    }
    set pin_shapes 0
    set obstruction_shapes 0
    dict for {owner shapes} $strip_shapes {
        if {$owner eq ""} { incr obstruction_shapes [expr {[llength $shapes] / 2}] } else { incr pin_shapes [expr {[llength $shapes] / 2}] }
    }
    puts "views: $pin_shapes shapes of pin nets and $obstruction_shapes of other nets stand in the strip before the pins"

    set channel [open $views/$level.lef]
    set lines [split [read $channel] \n]
    close $channel
    set obstructions 0
    set layer ""
    set pin ""
    set edited {}
    foreach line $lines {
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} {}
        if {[regexp {^\s*OBS\s*$} $line]} { set obstructions 1 }
        if {[regexp {^\s*END\s*$} $line]} {
            # the end of a pin's PORT or of OBS: the strip's shapes go in before it
            set owner [expr {$obstructions ? "" : $pin}]
            if {($obstructions || $pin ne "") && [dict exists $strip_shapes $owner]} {
                set indent [expr {$obstructions ? "    " : "      "}]
                foreach {shape_layer rect} [dict get $strip_shapes $owner] {
                    lappend edited "${indent}LAYER $shape_layer ;" "${indent}  $rect"
                }
                dict unset strip_shapes $owner
            }
            set pin ""
        }
        if {$obstructions && [regexp {^\s*LAYER (\S+)} $line -> layer]} {}
        if {$obstructions && [dict exists $pin_edge $layer] \
                && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x0 y0 x1 y1 tail]} {
            set x1 [format %.3f [expr {min($x1, [ord::dbu_to_microns [dict get $pin_edge $layer]] - $pin_clearance)}]]
            set line "$head$x0 $y0 $x1 $y1$tail"
        }
        lappend edited $line
    }
    if {[dict size $strip_shapes] > 0} {
        error "strip shapes with no place in the abstract: [dict keys $strip_shapes]"
    }
    set channel [open $views/$level.lef w]
    puts -nonewline $channel [join $edited \n]
    close $channel
    write_verilog $views/$level.v
    write_sdc $views/$level.sdc
}
