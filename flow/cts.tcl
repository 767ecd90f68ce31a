source flow/common.tcl
source flow/corners.tcl
load_corners 6_detail_place func

# Sign-off wants a buffer between an input and the logic behind it. A hardened level's
# outputs drive the top's long wires, so each gets a strong buffer at its pin too; the
# slice's own load of 4 fF would never ask for one.
buffer_ports -inputs
if {$output_buffer ne ""} {
    buffer_ports -outputs -buffer_cell $output_buffer
}
detailed_placement
estimate_parasitics -placement

# One tree a clock, with the macros' clock pins among the registers' sinks. At the top the
# builder counts each slice's own insertion delay from its timing model, so the slices' clk
# pins come early by that much.
clock_tree_synthesis -max_skew $clock_skew

# The builder may leave a clock of ten registers or fewer without a tree: such a port then
# drives its registers itself, and gets one buffer.
foreach clock [all_clocks] {
    foreach port [get_ports -quiet [get_property $clock sources]] {
        set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
        set registers [lmap term [$net getITerms] { expr {[[[$term getInst] getMaster] isSequential] ? $term : [continue]} }]
        if {[llength $registers]} {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
                -buffer_name [get_name $port]_root -net_name [get_name $port]_root
            puts "clock [get_name $clock]: [llength $registers] registers had no tree, now behind one buffer"
        }
    }
}

# Port budgets now count from the registers' mean arrival, so the constraints are read
# again, and the shift mode joins for the hold of the scan chains. The tree was built for
# the functional clocks alone: in shift mode scan_clk reaches both clock pins.
set ::clock_tree_built 1
read_modes {func shift}
estimate_parasitics -placement
balance_block_clocks clk
balance_block_clocks ring_clk
report_clock_arrivals clk
report_clock_arrivals ring_clk

# setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Hold buffers on long wires can break the slew limit: mend that, then hold once more.
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_corners
save_stage 7_cts
