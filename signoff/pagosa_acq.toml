# Sign-off of the 120 MHz grade
include = ["signoff/pagosa_acq.limits.toml", "signoff/pagosa_acq.sources.toml", "signoff/pagosa_acq.block.toml",
  "signoff/pagosa_acq.common.toml", "signoff/pagosa_acq.outline.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
