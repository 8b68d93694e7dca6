# Sign-off of the 135 MHz grade: the same database, files and SDC as pagosa_acq, with the
# core period set to 7.407 ns in the SDC and the workload run at that period
include = ["signoff/pagosa_acq-135.limits.toml", "signoff/pagosa_acq.sources.toml", "signoff/pagosa_acq.block.toml",
  "signoff/pagosa_acq.common.toml", "signoff/pagosa_acq.outline.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "7.407" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload +period_ns=7.407"
