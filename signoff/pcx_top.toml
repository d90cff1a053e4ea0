include = "signoff/pcx_top.limits.toml"
design = "designs/pcx_top.json"

[files]
synth = "build/pcx_top/synth.v"
def = "build/pcx_top/final.def"
gds = "build/pcx_top/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "pcx_slice"
lef = "build/pcx_slice/pcx_slice.lef"
gds = "build/pcx_slice/final.gds"
lib = { slow = "build/pcx_slice/pcx_slice_slow.lib", typical = "build/pcx_slice/pcx_slice_typical.lib", fast = "build/pcx_slice/pcx_slice_fast.lib" }

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "ring"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[mode]]
name = "func"
sdc = ["constraints/pcx_top_func.sdc"]

[[mode]]
name = "ring"
sdc = ["constraints/pcx_top_ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcx_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage1", "u_ring_reset_sync.stage1"]
reason = "the raw resets are asynchronous outside pins, each synchronized once by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_toggle", "u_ring_node.request_toggle"]
reason = "the toggles of the top ring station's request and acknowledge handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_top.stage", "u_ring_reset_top.stage"]
reason = "each domain's internal reset enters the other domain's side of the ring station through a two-flop synchronizer"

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

[frozen]
start = "build/pcx_top/route_detail.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the eco stage repairs the routed top by sizing and buffering alone, and a resized cell that no longer fits its place moves to the nearest free sites"
