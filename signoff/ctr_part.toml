include = "signoff/ctr_part.limits.toml"
design = "designs/ctr_part.json"

[files]
synth = "build/ctr_part/synth/ctr_part.v"

[[mode]]
name = "func"
sdc = ["constraints/ctr_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_part_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The top's linear macros, which the partition's bench simulates around it.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The partition keeps 40% of the period inside its edge and leaves 60% to the top.
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
