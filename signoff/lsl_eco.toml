include = "signoff/lsl.limits.toml"
design = "designs/lsl_eco.json"

# The patched sources are copies made by make eco-rtl, and the layout is the
# ECO on the base's routed database (make eco).
[files]
synth = "build/eco/synth/lsl.v"
def = "build/eco/final/lsl.def"
gds = "build/eco/final/lsl.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement; the ECO's flops join those chains"

[frozen]
start = "build/flow/final/lsl.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*border*", "u_labeler.s*_cell[7]*", "spare_*"]
reason = "the border change adds 15 flops on existing clock leaves, and the spare flops that it uses leave their clk leaves for the gated leaves of their units"
