# Sedge-RAD, flat block: sign-off configuration of the implementation
include = "signoff/sedge_rad.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sedge_rad/1_synth.v"
def = "build/sedge_rad/6_final.def"
gds = "build/sedge_rad/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sedge_rad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sedge_rad_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
