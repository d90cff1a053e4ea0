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
