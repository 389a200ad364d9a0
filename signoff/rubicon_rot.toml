include = "signoff/rubicon_rot.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rubicon_rot.v"
def = "build/flow/final/rubicon_rot.def"
gds = "build/flow/final/rubicon_rot.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement"

[power]
workload = "test=workload"
