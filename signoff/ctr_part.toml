include = ["signoff/ctr_part.limits.toml", "signoff/common/ctr_part.toml"]
design = "designs/ctr_part.json"

[[mode]]
name = "func"
sdc = ["constraints/ctr_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_part_shift.sdc"]
