# Sign-off of release 3.2 at 120 MHz
include = ["signoff/pagosa_acq.limits.toml", "signoff/pagosa_acq.sources.toml", "signoff/pagosa_acq.block.toml",
  "signoff/pagosa_acq.eco.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
