include = "signoff/ctr_top.limits.toml"
design = "designs/ctr_top.json"

[files]
synth = "build/ctr_top/synth/ctr_top.v"

[[mode]]
name = "func"
sdc = ["constraints/ctr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
