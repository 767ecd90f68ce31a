# usage: gatesyn tools/mutant_equivalence.tcl reference|netlist TOP OUT FILES...
# reference: the reference of the unit's RTL; netlist: the mutant synthesized with the SS
# cells of all three flavours, registers in their own polarity. Both roles write the list
# of libraries beside OUT, for the job file.
lassign $argv role top out
set files [lrange $argv 3 end]

source flow/platform.tcl
set_thread_count $::env(THREADS)
set libraries [cell_libs SS]
foreach lib $libraries { read_liberty $lib }
set channel [open $out.libraries w]
puts $channel [join $libraries \n]
close $channel

read_rtl -top $top {*}$files
switch $role {
    reference {
        write_reference -findings $out.findings $out
    }
    netlist {
        set_design_rules -same_polarity
        synthesize
        write_netlist $out
    }
    default { error "role $role is neither reference nor netlist" }
}
