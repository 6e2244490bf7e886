include = "signoff/renderer.limits.toml"
design = "design.json"
patience = 3

# Build folders; make signoff passes its own
[vars]
synth = "build/synth"
views = "build/views"

[files]
synth = "$synth/renderer.v"
def = "$views/renderer.def"
gds = "$views/renderer.gds"

[[mode]]
name = "func"
sdc = ["constraints/renderer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/renderer_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/model/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
