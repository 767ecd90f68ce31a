# Budgets count from the target clock arrival at the slice's clk pin, which the top's tree meets.
# They were set once more from flat timing of the routed top with the four slices linked in
# (runs/2026-12-21-flat-timing.rst). Each maximum is the spine's measured part of the path to
# the worst placement plus 20 ps, as far as the slice keeps 20 ps of its own slack. Each minimum
# is the flat hold margin at FF less 20 ps, so the slice's inputs need fewer hold buffers.
# Ports whose flat margin was already positive keep their first budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# return, from the crossbar's output registers at the notch
set_input_delay {*}$outside -max 430 [get_ports ret_valid]
set_input_delay {*}$outside -min 70 [get_ports ret_valid]
set_input_delay {*}$outside -max 485 [get_ports ret_tag*]
set_input_delay {*}$outside -min 50 [get_ports ret_tag*]
set_input_delay {*}$outside -max 435 [get_ports ret_poison]
set_input_delay {*}$outside -min 70 [get_ports ret_poison]

# The spine's part of the return data measured 402 ps, but the slice keeps only 63 ps of
# its own at 375, so the crossbar's repeaters owe the rest.
set_input_delay {*}$outside -max 375 [get_ports ret_data*]
set_input_delay {*}$outside -min 50 [get_ports ret_data*]

# request, to the request queues at the notch
set_output_delay {*}$outside -max 320 [get_ports req_valid]
set_output_delay {*}$outside -min 0 [get_ports req_valid]
set_output_delay {*}$outside -max 255 [get_ports {req_chan* req_addr*}]
set_output_delay {*}$outside -min 0 [get_ports {req_chan* req_addr*}]
set_output_delay {*}$outside -max 340 [get_ports req_tag*]
set_output_delay {*}$outside -min 0 [get_ports req_tag*]
set_input_delay {*}$outside -max 440 [get_ports req_credit*]
set_input_delay {*}$outside -min 20 [get_ports req_credit*]

# release, to the mid-spine registers
set_output_delay {*}$outside -max 305 [get_ports rel_valid]
set_output_delay {*}$outside -min 0 [get_ports rel_valid]
set_output_delay {*}$outside -max 235 [get_ports rel_addr*]
set_output_delay {*}$outside -min 0 [get_ports rel_addr*]
set_output_delay {*}$outside -max 250 [get_ports rel_data*]
set_output_delay {*}$outside -min 0 [get_ports rel_data*]
set_output_delay {*}$outside -max 215 [get_ports rel_poison]
set_output_delay {*}$outside -min 0 [get_ports rel_poison]
set_output_delay {*}$outside -max 240 [get_ports rel_dmd]
set_output_delay {*}$outside -min 0 [get_ports rel_dmd]

# mesh credit, from the mesh port at the north edge
set_input_delay {*}$outside -max 470 [get_ports rel_credit]
set_input_delay {*}$outside -min 30 [get_ports rel_credit]

# install, from the north edge
set_input_delay {*}$outside -max 390 [get_ports ins_valid]
set_input_delay {*}$outside -min 40 [get_ports ins_valid]
set_input_delay {*}$outside -max 510 [get_ports ins_base*]
set_input_delay {*}$outside -min 20 [get_ports ins_base*]
set_input_delay {*}$outside -max 455 [get_ports ins_stride*]
set_input_delay {*}$outside -min 40 [get_ports ins_stride*]
set_input_delay {*}$outside -max 490 [get_ports ins_length*]
set_input_delay {*}$outside -min 20 [get_ports ins_length*]
set_output_delay {*}$outside -max 325 [get_ports ins_credit]
set_output_delay {*}$outside -min 10 [get_ports ins_credit]
set_output_delay {*}$outside -max 310 [get_ports slice_ready]
set_output_delay {*}$outside -min 10 [get_ports slice_ready]

# demand, from the north edge
set_input_delay {*}$outside -max 420 [get_ports dmd_valid]
set_input_delay {*}$outside -min 40 [get_ports dmd_valid]
set_input_delay {*}$outside -max 510 [get_ports dmd_addr*]
set_input_delay {*}$outside -min 50 [get_ports dmd_addr*]
set_output_delay {*}$outside -max 510 [get_ports dmd_rsp_valid]
set_output_delay {*}$outside -min 0 [get_ports dmd_rsp_valid]
set_output_delay {*}$outside -max 525 [get_ports dmd_rsp_hit]
set_output_delay {*}$outside -min 20 [get_ports dmd_rsp_hit]

# ring, slice to slice with no spine register between: in and out share the period
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# Scan ports are unused in functional mode but timed as clk ports. The top's chains now pass
# spine flops between the slices, so these budgets cover a spine register at the other end.
set_input_delay {*}$outside -max 430 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 380 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
