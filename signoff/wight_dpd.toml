include = "signoff/wight_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wight_dpd/1_synth.v"
odb = "build/wight_dpd/7_final.odb"
gds = "build/wight_dpd/7_final.gds"

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros with the project's behavioral models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and the chains are stitched by placement"
