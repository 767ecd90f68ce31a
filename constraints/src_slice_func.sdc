# times in ps, loads in fF

# clk
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# functional mode: scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# The SRAM has a typical view only, so it gets 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

source constraints/src_slice_budgets.sdc

# asynchronous resets
# rst_n and ring_rst_n only assert asynchronously and are released through the reset synchronizers.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring_clk and clk crossings
# Control bits cross through cell_sync and data is held until the synchronized handshake arrives, so we bound each crossing to one clk period and leave out hold.
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
