# The base and the trial top's Pad over it in one drop analysis: a copy of
# the base's layout with the top's Pad straps and V9 arrays over its M9
# straps (scripts/flat_drop_def.tcl), fed at the top's bumps. The sign-off
# draws a hardened block's current at the middle of each of its supply pin
# shapes, so at the top each 140 um strap is loaded at one point; here the
# block's cells load the straps where they stand. Run it with --only ir; the
# included limits hold the two levels together to 3% per rail.
include = ["signoff/lsl.limits.toml", "signoff/lsl_flat_drop_bumps_$bump_pitch.toml"]
design = "design.json"

[vars]
bump_pitch = "12.96"

[files]
synth = "build/flow/synth/lsl.v"
def = "build/top/flat-drop/lsl.def"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"
