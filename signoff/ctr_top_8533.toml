include = ["signoff/ctr_top_8533.limits.toml", "signoff/common/ctr_top.toml"]
design = "designs/ctr_top_8533.json"

[[mode]]
name = "func"
sdc = ["constraints/ctr_top_8533_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_top_8533_shift.sdc"]

# The partition's views serve both grades; its sign-off run is the grade's own.
[[macro]]
name = "ctr_part"
lef = "build/ctr_part/views/ctr_part.lef"
gds = "build/ctr_part/views/ctr_part.gds"
lib = { slow = "build/ctr_part/views/ctr_part_ss.lib", typical = "build/ctr_part/views/ctr_part_tt.lib", fast = "build/ctr_part/views/ctr_part_ff.lib" }
report = "build/signoff/ctr_part_8533/report.json"
