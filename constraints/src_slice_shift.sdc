# times in ps, loads in fF

# scan_clk reaches the slice on both clock pins through the top's clock muxes
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode: scan chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# The SRAM has a typical view only, so it gets 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# scan chains, joined slice to slice through the spine
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, held to a fifth of the shift period
set data_inputs [get_ports -filter "direction == input" {ins_* dmd_* req_credit* ret_* rel_credit ring_in*}]
set data_outputs [get_ports {slice_ready ins_credit dmd_rsp_* req_valid req_chan* req_addr* req_tag* rel_valid rel_addr* rel_data* rel_poison rel_dmd ring_out*}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# asynchronous resets
# rst_n and ring_rst_n only assert asynchronously and are released through the reset synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
