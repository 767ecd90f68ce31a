include = "signoff/src_slice.limits.toml"
design = "designs/src_slice.json"
patience = 4

[files]
synth = "build/src_slice/synth.v"
def = "build/src_slice/10_finish.def"
gds = "build/src_slice/src_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/src_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/src_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# port budgets, counted from the target clock arrival at the slice's clk pin and set again
# from flat timing (constraints/src_slice_budgets.sdc)
[[timing.port]]
name = ["ret_valid"]
modes = ["func"]
input_ns = [0.07, 0.430]

[[timing.port]]
name = ["ret_tag*"]
modes = ["func"]
input_ns = [0.05, 0.485]

[[timing.port]]
name = ["ret_poison"]
modes = ["func"]
input_ns = [0.07, 0.435]

[[timing.port]]
name = ["ret_data*"]
modes = ["func"]
input_ns = [0.05, 0.375]

[[timing.port]]
name = ["req_valid"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["req_chan*", "req_addr*"]
modes = ["func"]
output_ns = [0.0, 0.255]

[[timing.port]]
name = ["req_tag*"]
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["req_credit*"]
modes = ["func"]
input_ns = [0.02, 0.440]

[[timing.port]]
name = ["rel_valid"]
modes = ["func"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["rel_addr*"]
modes = ["func"]
output_ns = [0.0, 0.235]

[[timing.port]]
name = ["rel_data*"]
modes = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["rel_poison"]
modes = ["func"]
output_ns = [0.0, 0.215]

[[timing.port]]
name = ["rel_dmd"]
modes = ["func"]
output_ns = [0.0, 0.240]

[[timing.port]]
name = ["rel_credit"]
modes = ["func"]
input_ns = [0.03, 0.470]

[[timing.port]]
name = ["ins_valid"]
modes = ["func"]
input_ns = [0.04, 0.390]

[[timing.port]]
name = ["ins_base*"]
modes = ["func"]
input_ns = [0.02, 0.510]

[[timing.port]]
name = ["ins_stride*"]
modes = ["func"]
input_ns = [0.04, 0.455]

[[timing.port]]
name = ["ins_length*"]
modes = ["func"]
input_ns = [0.02, 0.490]

[[timing.port]]
name = ["ins_credit"]
modes = ["func"]
output_ns = [0.01, 0.325]

[[timing.port]]
name = ["slice_ready"]
modes = ["func"]
output_ns = [0.01, 0.310]

[[timing.port]]
name = ["dmd_valid"]
modes = ["func"]
input_ns = [0.04, 0.420]

[[timing.port]]
name = ["dmd_addr*"]
modes = ["func"]
input_ns = [0.05, 0.510]

[[timing.port]]
name = ["dmd_rsp_valid"]
modes = ["func"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["dmd_rsp_hit"]
modes = ["func"]
output_ns = [0.02, 0.525]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# functional ports in scan shift, timed on scan_clk
[[timing.port]]
name = ["ins_*", "dmd_*", "req_*", "ret_*", "rel_*", "ring_in*", "ring_out*", "slice_ready"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.control_acknowledge", "u_ring_station.control_request", "u_ring_station.status_acknowledge", "u_ring_station.status_request"]
reason = "four-phase handshake between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.status_hold", "u_ring_station.control_hold"]
reason = "words held stable while the handshake's request is up, loaded only after the synchronized request arrives"
