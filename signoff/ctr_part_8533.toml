include = ["signoff/ctr_part_8533.limits.toml", "signoff/common/ctr_part.toml"]
design = "designs/ctr_part_8533.json"

[[mode]]
name = "func"
sdc = ["constraints/ctr_part_8533_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_part_8533_shift.sdc"]
