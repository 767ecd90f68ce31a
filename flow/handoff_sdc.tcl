# Hand-off constraints of one level, mode and corner: the source constraints as read on the
# level's hand-off netlist with the corner's cells and parasitics, written back by the timer
# with every clock reference resolved
source flow/platform.tcl
source flow/macro_views.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set views build/$level/views

# The port budgets count from the register that at_mean_arrival finds nearest the mean clock
# arrival at this corner, so that the file names the same register as the source constraints
# do there. That register differs between corners, and another register, even one as near
# the mean, shares a different part of the tree with the paths' ends (one picked from all
# three corners together moved the top's shift setup slack at SS by 19 ps), so each corner
# has a file of its own.
set corner $::env(CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef [macro_views $level lef] { read_lef $lef }
foreach lib [cell_libs $corner] { read_liberty $lib }
foreach lib [macro_views $level lib_$corner] { read_liberty $lib }
read_verilog $views/$level.v

# Fillers and taps have no timing view; any other cell without one is an error.
with_output_to_variable link_text { link_design $level }
foreach line [split $link_text \n] {
    if {[regexp {WARNING} $line] && ![regexp {LEF master (FILLER|TAPCELL)\S* has no liberty cell} $line]} { error "link: $line" }
}
read_spef $views/${level}_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc

set sdc $views/${level}_${mode}_$corner.sdc
write_sdc $sdc.new

# The driving cell is named without its library, so that the file reads at every corner.
set channel [open $sdc.new]
set lines [split [read $channel] \n]
close $channel
file delete $sdc.new
set lines [lmap line $lines {
    if {[string match "set_driving_cell *" $line]} { regsub { -library \S+} $line {} line }
    set line
}]
set text [join $lines \n]
if {[regexp {at_mean_arrival|/opt/signoff|\ysource } $text]} { error "$sdc still refers to the constraints' helper" }
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
