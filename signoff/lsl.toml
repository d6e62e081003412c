include = "signoff/lsl.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/lsl.v"
def = "build/flow/final/lsl.def"
gds = "build/flow/final/lsl.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsl_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# Scan is stitched in the layout; the RTL declares the ports and ties the
# outputs low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"
