include = "signoff/pcx_slice.limits.toml"
design = "designs/pcx_slice.json"

[files]
synth = "build/pcx_slice/synth.v"
def = "build/pcx_slice/final.def"
gds = "build/pcx_slice/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[timing.port]]
name = ["hull_valid", "hull_data", "hull_tag"]
modes = ["func", "ring"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "hull_ready"
modes = ["func", "ring"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["tess_valid", "tess_data"]
modes = ["func", "ring"]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "tess_credit"
modes = ["func", "ring"]
input_ns = [0.0, 0.578]

[[timing.port]]
name = ["scan_in[8]", "ring_in", "ring_rst_n"]
modes = ["func", "ring"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out[8]", "ring_out"]
modes = ["func", "ring"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["pop_valid", "pop_cull", "pop_dest", "xbar_in_valid", "xbar_in_data", "rst_n", "scan_in"]
modes = ["func", "ring"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "slice_id"
modes = ["func", "ring"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["head_valid", "head_tag", "head_cull", "head_work", "xbar_out_valid", "xbar_out_dest", "xbar_out_data", "egress_free", "egress_taken", "scan_out"]
modes = ["func", "ring"]
output_ns = [0.0, 0.712]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[mode]]
name = "func"
sdc = ["constraints/pcx_slice_func.sdc"]

[[mode]]
name = "ring"
sdc = ["constraints/pcx_slice_ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcx_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_toggle", "u_ring_node.request_toggle"]
reason = "the toggles of the ring station's request and acknowledge handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_side_rst_n"]
reason = "each domain's internal reset enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_wdata"]
to = ["u_ring_node.reg_write", "u_ring_node.reg_addr", "u_ring_node.reg_wdata"]
reason = "the request stays still in the ring domain until the core side has seen the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata", "u_ring_node.core_error"]
to = ["u_ring_node.response_rdata", "u_ring_node.response_error"]
reason = "read data and status stay still in the core domain until the ring side has seen the synchronized acknowledge toggle, except core_error, which a core reset sets to the error value and which can change while the ring side samples it; either value is an allowed outcome of rst_n alone in phases 2 to 4, and response_error settles for one ring cycle before ring_out uses it"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice_id is tied to the slice's number at the top and never changes"

[frozen]
start = "build/pcx_slice/route_detail.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the eco stage repairs the routed slice by sizing and buffering alone, and a resized cell that no longer fits its place moves to the nearest free sites"
