# Budgets count from the target clock arrival at the slice's clk pin, which the top's tree meets.
# Each is the spine's share of the path to the worst of the four placements: a launch of 60 ps
# or a capture setup of 45 ps, and 0.6 ps/um of buffered wire from the spine register to the pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# return, from the crossbar's output registers at the notch: 343 um to the north slices
set_input_delay {*}$outside -max 270 [get_ports {ret_valid ret_tag* ret_poison ret_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ret_valid ret_tag* ret_poison ret_data*}]

# request, to the request queues at the notch: 350 um from the north slices
set_output_delay {*}$outside -max 255 [get_ports {req_valid req_chan* req_addr* req_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_chan* req_addr* req_tag*}]
set_input_delay {*}$outside -max 270 [get_ports req_credit*]
set_input_delay {*}$outside -min 0 [get_ports req_credit*]

# release, to the mid-spine registers: 277 um from the north slices
set_output_delay {*}$outside -max 215 [get_ports {rel_valid rel_addr* rel_data* rel_poison rel_dmd}]
set_output_delay {*}$outside -min 0 [get_ports {rel_valid rel_addr* rel_data* rel_poison rel_dmd}]

# mesh credit, from the mesh port at the north edge: 344 um to the south slices
set_input_delay {*}$outside -max 270 [get_ports rel_credit]
set_input_delay {*}$outside -min 0 [get_ports rel_credit]

# install and demand, from the north edge: 360 um to the south slices
set_input_delay {*}$outside -max 280 [get_ports {ins_valid ins_base* ins_stride* ins_length* dmd_valid dmd_addr*}]
set_input_delay {*}$outside -min 0 [get_ports {ins_valid ins_base* ins_stride* ins_length* dmd_valid dmd_addr*}]
set_output_delay {*}$outside -max 260 [get_ports {ins_credit dmd_rsp_valid dmd_rsp_hit slice_ready}]
set_output_delay {*}$outside -min 0 [get_ports {ins_credit dmd_rsp_valid dmd_rsp_hit slice_ready}]

# ring, slice to slice with no spine register between: in and out share the period
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# scan ports, unused in functional mode but timed as clk ports
set_input_delay {*}$outside -max 280 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 260 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
