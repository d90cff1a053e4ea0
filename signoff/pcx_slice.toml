include = "signoff/pcx_slice.limits.toml"
design = "designs/pcx_slice.json"

[files]
synth = "build/pcx_slice/synth.v"
def = "build/pcx_slice/final.def"
gds = "build/pcx_slice/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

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
