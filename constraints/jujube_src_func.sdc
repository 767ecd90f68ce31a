# times in ps, loads in fF

# clk
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# functional mode: the clock muxes pass clk and ring_clk, scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# port budgets from the mean clock arrival at the spine's port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# mesh ports and demand lookup
set_input_delay {*}$outside -max 380 [get_ports -filter "direction == input" {mesh* dmd_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {mesh* dmd_*}]
set_output_delay {*}$outside -max 380 [get_ports -filter "direction == output" {mesh* dmd_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {mesh* dmd_*}]

# install, from the far trainer
set_input_delay {*}$outside -max 520 [get_ports -filter "direction == input" ins_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" ins_*]
set_output_delay {*}$outside -max 520 [get_ports -filter "direction == output" ins_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" ins_*]

# channel scheduler returns and requests, at the notch
set_input_delay {*}$outside -max 335 [get_ports -filter "direction == input" {ret* req*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {ret* req*}]
set_output_delay {*}$outside -max 335 [get_ports -filter "direction == output" req*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" req*]

# ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# scan ports, unused in functional mode but timed as clk ports
set_input_delay {*}$outside -max 380 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 380 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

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
