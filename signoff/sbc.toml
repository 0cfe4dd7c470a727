include = "signoff/sbc.limits.toml"
design = "design.json"

[files]
synth = "build/sbc/synth.v"
odb = "build/sbc/final.odb"
gds = "build/sbc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after global placement"

[power]
workload = "test=workload"
