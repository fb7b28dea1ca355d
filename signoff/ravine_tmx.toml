# Sign-off configuration of the flat Ravine-TMX block
include = "signoff/ravine_tmx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ravine_tmx/base/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ravine_tmx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ravine_tmx_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Scan flops, chains and their ports are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[power]
workload = "test=workload"
