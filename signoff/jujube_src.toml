include = "signoff/jujube_src.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jujube_src/synth.v"
def = "build/jujube_src/10_finish.def"
gds = "build/jujube_src/jujube_src.gds"

[[mode]]
name = "func"
sdc = ["constraints/jujube_src_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jujube_src_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "src_slice"
lef = "build/src_slice/views/src_slice.lef"
gds = "build/src_slice/src_slice.gds"
lib = { slow = "build/src_slice/views/src_slice_SS.lib", typical = "build/src_slice/views/src_slice_TT.lib", fast = "build/src_slice/views/src_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement. The stitch also drives each slice's scan inputs from spine flops in place of the RTL's chain from slice to slice, so those pins are held at 0 in the functional comparison, where the slices ignore them with scan_en at 0"

# scan pins in functional mode are timed as clk ports at the mesh budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional ports in scan shift, timed on scan_clk
[[timing.port]]
name = ["ins_*", "dmd_*", "mesh*", "ret*", "req*", "ring_in*", "ring_out*"]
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
from = ["u_ring_head.u_station.control_acknowledge", "u_ring_head.u_station.control_request", "u_ring_head.u_station.status_acknowledge", "u_ring_head.u_station.status_request"]
reason = "four-phase handshake between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_station.status_hold", "u_ring_head.u_station.control_hold"]
reason = "words held stable while the handshake's request is up, loaded only after the synchronized request arrives"
