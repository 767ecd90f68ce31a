# The placed top read again with a copy of the slice's abstract in which the pin
# ret_data[0] has one more shape, 1 um above the slice's south edge, so that in the south
# slices it stands within 4 um of the notch. With CASE=edge the shape is on the slice's east
# edge, where a pin stands; with CASE=inside it ends 1 um inside that edge, where the
# abstract puts the slice's own wiring of a pin's net, which is not where the pin is.
set platform $::env(PLATFORM_DIR)
set out build/checks/floorplan
file mkdir $out
set depth [expr {$::env(CASE) eq "edge" ? 0.0 : 1.0}]
set channel [open build/src_slice/views/src_slice.lef]
set text [read $channel]
close $channel
set x1 [format %.3f [expr {184.41 - $depth}]]
set x0 [format %.3f [expr {$x1 - 0.084}]]
set shape "      LAYER M4 ;\n        RECT  $x0 1.000 $x1 1.024 ;\n    END\n  END ret_data\[0\]"
set at [string first "    END\n  END ret_data\[0\]\n" $text]
if {$at < 0} { error "no pin ret_data\[0\] in the slice's abstract" }
set text [string replace $text $at [expr {$at + [string length "    END\n  END ret_data\[0\]"] - 1}] $shape]
set channel [open $out/src_slice_$::env(CASE).lef w]
puts -nonewline $channel $text
close $channel
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $out/src_slice_$::env(CASE).lef
read_def build/jujube_src/6_detail_place.def
# the routing layers that the flow's placed database holds and a DEF does not
set block [ord::get_db_block]
$block setMinRoutingLayer 2
$block setMaxRoutingLayer 7
write_db $out/slice_pin_$::env(CASE).odb
puts "ret_data\[0\] has a shape at y 1 um, $depth um inside the slice's east edge"
